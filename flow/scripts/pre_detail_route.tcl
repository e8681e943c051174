# VIA CUT SPACING
# The router keeps cuts of Via1 to Via4 0.23 um apart, 10 nm over the kit's minimum.
# The layout extraction of sign-off reads these layers by growing each cut and
# closing gaps, and joins two cuts in line at exactly 0.22 um into one contact. In
# route-21 the router put the Via1 accesses of a nor3_1's B and C inputs, two nets,
# at that distance, and lvs reported them as one net, while DRC and the router's
# own check passed. The rule goes into the database, so the ECO's reroutes keep it.
set cut_spacing [ord::microns_to_dbu 0.23]
set minimum [ord::microns_to_dbu 0.22]
foreach name {Via1 Via2 Via3 Via4} {
    set layer [[ord::get_db_tech] findLayer $name]
    set raised 0
    foreach rule [$layer getV54SpacingRules] {
        if {[$rule getSpacing] == $minimum} {
            $rule setSpacing $cut_spacing
            incr raised
        }
    }
    if {$raised != 1 || [$layer getSpacing] != $minimum} {
        utl::error FLW 1 "$name: expected one cut spacing rule at 0.22 um, found $raised"
    }
    $layer setSpacing $cut_spacing
}
puts "Cut spacing: Via1 to Via4 at [ord::dbu_to_microns $cut_spacing] um"
