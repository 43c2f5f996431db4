# worst setup paths of a placed slice at the slow corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SLICE_VIEW_SOURCE).odb
read_sdc $::env(PROJECT_ROOT)/constraints/ppb_slice.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(SLICE_VIEW_SOURCE)_paths.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
