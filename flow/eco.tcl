# Timing ECO on the routed database, before fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/tie_padding.tcl
set block [ord::get_db_block]

# The flow's stages each bar the platform's list, and this one must too. The
# release run of the band layout resized a repeater (wire20282) to
# sky130_fd_sc_hd__probe_p_8, whose output is on met3 to met5 only, and the
# incremental global route then stopped on GRT-0029.
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics, from a session of their own (eco_extract.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_$corner.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# Connections and places before the repair
source $::env(FLOW_DIR)/eco_reroute.tcl
eco_reroute::snapshot

# Repair
# Setup is repaired by sizing and pin swaps alone, and hold by buffers at the
# loads. On the fourth pass, repair_design and repair_timing's buffering put
# new repeaters on long nets; the router took their new nets around the full
# band again (net21819, 6,340 um for a box of 1,176 um), and setup went from
# -4.76 to -6.69 ns. With sizing alone the same routed database went to
# -0.53 ns, and 381 nets were rerouted instead of 1,582 (runs/route_band.rst,
# ECO by sizing).
#
# The ECO leaves the clock tree as the tree stage built it: no clock stage
# is added or removed and no register moves to another leaf; only the
# banks' clk0 leaves may change size (sram_leaves.tcl). New repeaters
# and slew repair by repair_design were tried on the seventh pass of the
# band layout and left out, since the incremental global route took the
# rerouted nets around the band (runs/route_band.rst, ECO variants on the
# seventh pass's routed database). The slew repair of slew_repair.tcl works
# from the routed wires instead, and every rerouted net takes back the
# guides of the layout's global route (eco_guides.tcl).
#
# The setup margin is 0.2 ns, since the reroute of the resized cells' nets
# took 0.10 ns (seventh pass) and 0.25 ns (sixth pass) off the estimate,
# and the hold margin 0.05 ns, since a 0.03 ns margin left one scan-input
# path 6 ps short in the shift-mode view at ff (sixth pass).

# The global route's guides of every net, for the rerouted nets to take
# back after the incremental global route (eco_guides.tcl)
source $::env(FLOW_DIR)/eco_guides.tcl
eco_guides::snapshot
global_route -start_incremental

# clk0 leaves sized again on the extraction (sram_leaves.tcl), before the
# repairs time the read paths
source $::env(FLOW_DIR)/sram_leaves.tcl
utl::info FLW 1019 "ECO: [sram_leaves::size] clk0 leaves resized."

# Slew and capacitance repair that keeps each net's path
# (slew_repair.tcl): read-data buffers over 40 um from their pin move to it;
# drivers are sized to bring their nets under 0.68 ns at ss, which leaves
# 0.07 ns for the reroute under the sign-off's 0.75 ns (the extraction that
# the ECO reads gave the sign-off's worst slews to 0.01 ns on the seventh
# pass); nets still over it whose pins span 600 um or more get a buf_16 at
# the middle of their routed path; and a driver
# that is already the largest of its kind gets a buf_8 beside it on the
# shorter nets, where it has 0.2 ns of setup to spare. Setup and hold repair
# follow with the new stages in place.
source $::env(FLOW_DIR)/slew_repair.tcl
slew_repair::read_buffers 40
slew_repair::size 0.68 3
slew_repair::repeaters 0.68 600 sky130_fd_sc_hd__buf_16
slew_repair::buffer_drivers 0.68 600 0.2 sky130_fd_sc_hd__buf_8
repair_timing -setup -setup_margin 0.2 -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.05

# Legalization of the new and resized cells, and the reroute of their nets
eco_reroute::legalize
utl::info FLW 960 "ECO: [eco_reroute::destroy_touched] nets rerouted."
eco_reroute::route $::env(REPORTS_DIR)/5_2_eco_drc.rpt $::env(REPORTS_DIR)/5_2_eco_antennas.log

# The database is written at once. Timing after the round is read in a
# session of its own (eco_extract.tcl): the escapes' block pins, made and
# removed around each router call, leave the timing graph of this session
# with pins that no longer exist, and its first timing report after the
# extraction stopped on them ([CRITICAL ORD-2008] unknown master term type,
# fourth pass, with the ECO's route and antenna rounds done).
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
