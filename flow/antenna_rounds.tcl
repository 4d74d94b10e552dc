# Antenna rounds after detailed routing, a step of their own
#
# The detailed route is written before these rounds (5_2_route_drt.odb), so
# that a stopped run starts again from it and not from the global route: on
# run reset_edge the detailed route alone took over four hours. The rounds
# are those of the flow's detailed-routing script: diodes where a net is over
# the ratio, the changed nets routed again, up to
# MAX_REPAIR_ANTENNAS_ITER_DRT times while any net is over.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/pin_escape.tcl
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5]

set rounds 0
while {$rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {
  incr rounds
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
}
utl::info FLW 1012 "$rounds antenna rounds after detailed routing."

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 1013 "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
