# expect: supply
# parent's VDDARRAY! pin is left off the supply net.
set inst [[ord::get_db_block] findInst u_label_table.u_parent.u_macro]
[$inst findITerm VDDARRAY!] disconnect
