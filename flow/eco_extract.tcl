# Parasitics of the routed database for the timing ECO
#
# Extraction rewrites every net's wire as one ordered path, and the router
# then reads joins between separate branches as diagonal wires: the ECO's
# first router call stopped on 54 such nets (DRT-1010) when it shared a
# session with the extraction. This session writes only the SPEF files.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# The slow corner gets the maximum and the fast corner the minimum RC rules,
# as sign-off reads them.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner model} {slow max fast min} {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$model.calibre
  write_spef $::env(RESULTS_DIR)/5_2_eco_$corner.spef
}
