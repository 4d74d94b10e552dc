# Later timing ECO rounds, each on the routed database of the round before
#
# A round reads the extraction after the round before (5_2_after_eco,
# 5_2_after_eco2, 5_2_after_eco3), because the ECO times its own new and
# resized nets on estimates until they are routed and extracted: the first
# round read +0.107 ns of setup before its reroute and -0.041 ns after it
# (runs/route_band.rst, ECO rounds on the fifth slew ECO variant).
set round $::env(ECO_ROUND)
set spef [expr {$round == 2 ? "5_2_after_eco" : "5_2_after_eco[expr {$round - 1}]"}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/tie_padding.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${spef}_$corner.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# Connections and places before the repair
source $::env(FLOW_DIR)/eco_reroute.tcl
eco_reroute::snapshot

source $::env(FLOW_DIR)/eco_guides.tcl
eco_guides::snapshot
global_route -start_incremental

# Slew: drivers sized to 0.70 ns at ss (this extraction matched the
# sign-off's slews to 0.01 ns), data nets whose routed path to the farthest
# load is 600 um or more (400 um from the fourth round) get a buf_16 at its
# middle, and gates at their largest size get a buf_8 beside them. Cells and
# nets that this round adds are named slew<round>_*, and the banks' bus
# pins (din0, addr0) are looked up too.
source $::env(FLOW_DIR)/slew_repair.tcl
set slew_repair::prefix slew$round
set slew_repair::bus_pins 1
slew_repair::size 0.70 3
# From the fourth round on, data nets from 400 um of routed path: the net
# that the third round left over the limit (_05936_, an or2_4 at its
# largest size over 645 um of wire) has its far loads 1.2 ns from missing
# setup and its near load 0.17 ns, so a repeater on the far branch takes
# load off the critical one.
set min_path [expr {$round >= 4 ? 400 : 600}]
slew_repair::repeaters 0.70 $min_path sky130_fd_sc_hd__buf_16 "" path
slew_repair::buffer_drivers 0.70 600 0.1 sky130_fd_sc_hd__buf_8
# The banks' tie cells go to their pins in the last ECO stage
# (eco_final.tcl).

# Setup by sizing and pin swaps, with 0.1 ns of margin; hold at ff with
# 0.08 ns, since hold at tt, which this session does not load, read 0.01 ns
# worse than at ff on the scan inputs that the first round left.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.08
report_worst_slack -max
report_worst_slack -min

# Legalization of the new and resized cells, and the reroute of their nets
# as in the first round
eco_reroute::legalize
utl::info FLW 961 "ECO round $round: [eco_reroute::destroy_touched] nets rerouted."
eco_reroute::route $::env(REPORTS_DIR)/5_2_eco${round}_drc.rpt $::env(REPORTS_DIR)/5_2_eco${round}_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
