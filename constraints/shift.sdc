# Pelite-BPC scan shift mode

source /opt/signoff/sdc.tcl

set data_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] m_axis_tready rst_smp_n rst_lnk_n scan_in[*]}]
set clock_inputs [get_ports {clk_smp clk_lnk scan_clk}]

# scan_clk
# The tester clock reaches both trees through the root muxes, so it carries
# the larger setup uncertainty of the two functional clocks.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.375 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Mode straps
if {![info exists ::pelite_all_modes]} {
  # Test mode selects scan_clk at both root muxes and bypasses the reset
  # synchronizers.
  set_case_analysis 1 [get_ports test_mode]
  # Shift holds every scan flop on its scan input and every clock gate open.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {test_mode scan_en}]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only (1.80 V, 25 C), read at every corner, so
# its own delays carry twice the margin, and at ss, 1.60 V and 100 C more:
# there they are taken as 2.1 times the typical, the largest slow-down from
# tt to ss of the kit's cells on a clocked path or an NMOS stack (a flop's
# clock to output 1.79 to 1.95, nand2_1 falling 1.90 to 2.08, at 0.01 to
# 0.05 pF), times the 1.05 of every cell: 2.2. The ss corner is known by its
# cell library, so a session with ss and ff loaded together (the flow's)
# takes 2.2 on both, which costs only setup at ff.
if {[llength [get_libs -quiet sky130_fd_sc_hd__ss_100C_1v60]]} {
  set sram_late_derate 2.2
} else {
  set sram_late_derate 1.10
}
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late $sram_late_derate [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Scan ports (scan_clk)
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
if {[info exists ::pelite_all_modes]} {
  # The flow leaves scan_en free, so it is timed and buffered like a scan input.
  set_input_delay {*}$outside -max 10.0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}

# Resets
# Test mode bypasses the reset synchronizers, so the tester's resets reach
# every flop of both trees directly. They keep the crossing bound and no hold
# check, as in functional mode.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_smp_n rst_lnk_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_lnk_n}]

# Streams
if {![info exists ::pelite_all_modes]} {
  # Both streams stand still while the chains shift. Their ports keep their
  # functional budgets, taken against scan_clk here, and a false path.
  set west_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
  set east_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
  set_input_delay {*}$outside -max 5.0 $west_inputs
  set_input_delay {*}$outside -min 0.0 $west_inputs
  set_output_delay {*}$outside -max 5.6 [get_ports s_axis_tready]
  set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]
  set_output_delay {*}$outside -max 5.0 $east_outputs
  set_output_delay {*}$outside -min 0.0 $east_outputs
  set_input_delay {*}$outside -max 4.5 [get_ports m_axis_tready]
  set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
  set_false_path -from [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] m_axis_tready}]
  set_false_path -to [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
}

# Slew limit
# The SRAM view asks for 40 ps edges on its address and mask pins, which no
# cell meets behind a routed wire. The flow reads a copy of the view without
# that limit, and those pins are held to this design-wide one instead. Half
# the cells' own 1.5 ns keeps delays at ss out of the steep end of the tables.
set_max_transition 0.75 [current_design]
