# Parasitics of the routed database for the timing ECO
#
# Extraction rewrites every net's wire as one ordered path, and the router
# then reads joins between separate branches as diagonal wires: the ECO's
# first router call stopped on 54 such nets (DRT-1010) when it shared a
# session with the extraction. This session writes only the SPEF files,
# named by ECO_SPEF (5_2_eco before the ECO), and with ECO_REPORT = 1 reads
# them back and reports the slack (after the ECO).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

if {![info exists ::env(ECO_SPEF)]} {
  set ::env(ECO_SPEF) 5_2_eco
}

# The slow corner gets the maximum and the fast corner the minimum RC rules,
# as sign-off reads them.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner model} {slow max fast min} {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$model.calibre
  write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
}

if {[info exists ::env(ECO_REPORT)] && $::env(ECO_REPORT)} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
  }
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
