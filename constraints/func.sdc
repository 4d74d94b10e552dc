# Pelite-BPC functional mode

source /opt/signoff/sdc.tcl

set data_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] m_axis_tready rst_smp_n rst_lnk_n scan_in[*]}]
set clock_inputs [get_ports {clk_smp clk_lnk scan_clk}]

# clk_smp
# The falling edge sits at 55% of the period, the latest the specification
# allows, so the SRAM read data, which leaves on the falling edge, gets the
# shortest low phase allowed (5.625 ns), its worst case.
create_clock -name clk_smp -period 12.5 -waveform {0 6.875} [get_ports clk_smp]
set_clock_uncertainty -setup 0.375 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

# clk_lnk
create_clock -name clk_lnk -period 10.0 [get_ports clk_lnk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_lnk]
set_clock_uncertainty -hold 0.05 [get_clocks clk_lnk]

# Mode straps
if {![info exists ::pelite_all_modes]} {
  # Functional mode selects clk_smp and clk_lnk at the root muxes and
  # bypasses nothing in the reset synchronizers.
  set_case_analysis 0 [get_ports test_mode]
  # The scan flops and clock gates take their functional inputs.
  set_case_analysis 0 [get_ports scan_en]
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

# West stream (clk_smp)
set outside [at_mean_arrival clk_smp]
set_input_delay {*}$outside -max 5.0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
set_output_delay {*}$outside -max 5.6 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# East stream (clk_lnk)
set outside [at_mean_arrival clk_lnk]
set_output_delay {*}$outside -max 5.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_input_delay {*}$outside -max 4.5 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]

# Crossings
# clk_smp and clk_lnk are asynchronous. Everything between them goes through
# the FIFO's Gray pointers, its pointer-qualified data or the flush handshake
# (and the lockup latches of scan), so each path gets the 8 ns bound and no
# hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_lnk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_lnk] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_lnk]
set_false_path -hold -from [get_clocks clk_lnk] -to [get_clocks clk_smp]

# Resets
# Both resets are asynchronous and enter through their own synchronizers, so
# they get the crossing bound and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_smp_n rst_lnk_n}]
set_false_path -hold -from [get_ports {rst_smp_n rst_lnk_n}]

# Scan ports
if {![info exists ::pelite_all_modes]} {
  # The chains carry no data while scan_en is low. The scan ports keep their
  # shift budgets, taken against clk_smp here, and a false path.
  set outside [at_mean_arrival clk_smp]
  set_input_delay {*}$outside -max 10.0 [get_ports scan_in[*]]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
  set_output_delay {*}$outside -max 10.0 [get_ports scan_out[*]]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
  set_false_path -from [get_ports scan_in[*]]
  set_false_path -to [get_ports scan_out[*]]
}

# Slew limit
# The SRAM view asks for 40 ps edges on its address and mask pins, which no
# cell meets behind a routed wire. The flow reads a copy of the view without
# that limit, and those pins are held to this design-wide one instead. Half
# the cells' own 1.5 ns keeps delays at ss out of the steep end of the tables.
set_max_transition 0.75 [current_design]
