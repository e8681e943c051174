# Antennas are repaired again with 30% of margin on the ratio, because the global route's
# estimate runs short of the detailed wires. On the place-2 database detailed routing
# found 93 antenna violations after this step had cleared every one, and the repairs
# after detailed routing took four reroutes of about 25 minutes each.
repair_antennas -ratio_margin 30 -iterations 5
check_antennas
