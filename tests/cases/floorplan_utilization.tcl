# expect: utilization
# The standard cells are gone, as after a synthesis that swept the logic away.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
}
