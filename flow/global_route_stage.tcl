# Global routing stage, kept to the end with its overflow

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/global_route.tcl

# The flow's own stage stops at the first overflow, and so would every
# stage after it. The block still overflows (see runs/README.rst), so we
# route with the overflow and let detailed routing, the GDS and sign-off
# measure every miss. The overflow stands in signoff/pending with its count.
# Past the first few congestion passes each pass took minutes and the
# overflow no longer fell, so the router gets five.
pin_access
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
