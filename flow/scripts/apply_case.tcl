# Usage: CASE_DB=in.odb CASE_SCRIPT=case.tcl CASE_OUT=out.odb
read_db $::env(CASE_DB)
source $::env(CASE_SCRIPT)
write_db $::env(CASE_OUT)
