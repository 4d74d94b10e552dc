# Last ECO stage on the routed database, after the timing ECO rounds
#
# Two edits that the timing rounds do not make, each found by the sign-off
# of run tap_leaf's second ECO round, with their nets rerouted as in those
# rounds:
# - The banks' tie cells go to their pins (slew_repair::tie_cells): the tie
#   of bank0's addr1[3] stood 268 um from its pin, and the pin read
#   0.04002 ns at ss against the bank's own 0.04 ns limit.
# - A clock-gate copy whose register lies over 120 um from it gets a new
#   copy beside that register (slew_repair::split_gate_copies): the
#   registers of four copies read 144 to 167 ps at tt against 150 ps, on
#   copies whose two or three registers lie 160 to 225 um apart. Copies up
#   to 120 um read under 125 ps at tt on that layout.
# This is the one stage after the tree stage that adds a clock cell and
# moves a register to another leaf; the new copy stands on its old copy's
# first-level net, beside its register. Nothing is timed or sized here: the
# extraction after it (eco_extract.tcl) reports the slack.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/tie_padding.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/eco_reroute.tcl
eco_reroute::snapshot
source $::env(FLOW_DIR)/eco_guides.tcl
eco_guides::snapshot
global_route -start_incremental

source $::env(FLOW_DIR)/slew_repair.tcl
set slew_repair::prefix slew_final
slew_repair::tie_cells 20
slew_repair::split_gate_copies 120

eco_reroute::legalize
utl::info FLW 962 "Last ECO stage: [eco_reroute::destroy_touched] nets rerouted."
eco_reroute::route $::env(REPORTS_DIR)/5_2_eco_final_drc.rpt $::env(REPORTS_DIR)/5_2_eco_final_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
