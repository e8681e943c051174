# expect: load: global-route parasitics: .* sets no ::grt_occupancy_lines
# An occupancy file that defines no lines, as a fit that wrote nothing would leave it
set grt_occupancy_lines {}
