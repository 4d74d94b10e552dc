# Hand-off views of the final layout at one corner in one mode

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set kit $::env(PDK_ROOT)/sky130A

# Each corner and mode is written in a session of its own. With several
# corners loaded, a timing model takes the slow corner's delays at the fast
# one and hides hold misses at the chip top.
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_ODB)

# Netlist and abstract
if {$mode eq "func" && $corner eq "tt_025C_1v80"} {
  write_verilog $out/pelite_bpc.v
  write_abstract_lef -bloat_occupied_layers $out/pelite_bpc.lef
}

# Parasitics
set spef $out/pelite_bpc_$corner.spef
if {$mode eq "func"} {
  set rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
  write_spef $spef
}
read_spef $spef

# Timing model
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name pelite_bpc_${mode}_$corner $out/pelite_bpc_${mode}_$corner.lib
