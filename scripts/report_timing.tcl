source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
report_checks -scenes slow -path_delay max -group_path_count 12 -format end -digits 1
report_checks -scenes slow -path_delay max -group_path_count 4 \
  -fields {fanout capacitance slew} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 6 -format end -digits 1
