# expect: slack
# The occupancy lines with their slopes turned round: sparse routing then reads less
# capacitance than the fitted median and crowded routing more, the reverse of routing
set ::grt_occupancy_lines {
    Metal2 {1.0412 0.6980 0.8730}
    Metal3 {1.0260 1.0460 0.7780}
    Metal4 {1.0380 0.8180 0.6110}
    Metal5 {1.0090 1.3580 0.5630}
}
