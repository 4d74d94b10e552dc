# Pelite-BPC build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD := build/flow
STAMPS := $(BUILD)/stamps
VIEWS := $(BUILD)/views
RESULTS := $(BUILD)/results/sky130hd/pelite_bpc/base
RTL_DIR ?= rtl
SIGNOFF_CORES ?= 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk RTL_DIR=$(abspath $(RTL_DIR))

.PHONY: synth floorplan place cts grt route final handoff handoff-check hold-report port-latency picture floorplan-picture signoff \
	check-floorplan early clean FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

# SRAM run-time views
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# The 40 ps limit on addr and wmask stops repair_design at ss, so the copy drops
# it and those pins are held to the SDC's design-wide limit instead.
$(VIEWS)/$(SRAM).lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The kit LEF has no antenna figures, so the copy gives every input pin a gate
# area of 0.06 um2. The flow's antenna check sees only the metal outside the
# macro, while the metal inside it, from the pin to the gate that it drives,
# adds to the ratio that the GDS shows; at 0.06 um2, a tenth of the D input's
# gate that each non-clock input drives (sky130_fd_bd_sram__openram_dff,
# W 3 and 1 um, L 0.15 um, from the macro's SPICE view), the flow's repair
# leaves room for it. Each data output is the drain of the sense amplifier's
# output inverter (sky130_fd_bd_sram__openram_sense_amp, W 1.26 and 0.65 um),
# 0.554 um2 of diffusion. Without it the antenna check reads every read-data
# net at the ratio for no diffusion at all. The recipe fails unless every
# input has the gate area and every output the diffusion.
SRAM_GATE_AREA = 0.06
$(VIEWS)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' -e '/^NAMESCASESENSITIVE/d' \
	    -e 's/^\( *\)DIRECTION INPUT ;$$/&\n\1ANTENNAGATEAREA $(SRAM_GATE_AREA) ;/' \
	    -e '/^ *PIN dout[01]/,/DIRECTION/s/OUTPUT ;$$/&\n      ANTENNADIFFAREA 0.554 ;/' \
	    $< > $@
	test $$(grep -c 'ANTENNAGATEAREA $(SRAM_GATE_AREA) ;' $@) -eq $$(grep -c 'DIRECTION INPUT' $@) || { rm $@; exit 1; }
	test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c 'DIRECTION INPUT' $@) || { rm $@; exit 1; }
	test $$(grep -c ANTENNADIFFAREA $@) -eq $$(grep -c 'DIRECTION OUTPUT' $@) || { rm $@; exit 1; }

# Stage inputs
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
SYNTH_INPUTS = $(RTL_FILES) $(wildcard constraints/*.sdc) flow/config.mk
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.tcl flow/die_area.tcl flow/pdn.tcl \
	flow/tapcell.tcl flow/scan_replace.tcl
PLACE_INPUTS = flow/config.mk flow/scan_stitch.tcl flow/tie_padding.tcl flow/place_blockage.tcl flow/global_place_post.tcl
CTS_INPUTS = flow/config.mk flow/backend.mk flow/cts.mk flow/cts.tcl flow/post_cts.tcl \
	flow/tie_padding.tcl $(wildcard constraints/*.sdc)
GRT_INPUTS = flow/config.mk flow/backend.mk flow/route.mk flow/global_route.tcl
DRT_INPUTS = flow/config.mk flow/backend.mk flow/route.mk flow/tie_padding.tcl flow/pin_escape.tcl
ANTENNA_INPUTS = flow/config.mk flow/route.mk flow/pin_escape.tcl flow/antenna_rounds.tcl
ECO_INPUTS = flow/config.mk flow/backend.mk flow/eco_extract.tcl flow/eco.tcl flow/tie_padding.tcl \
	flow/pin_escape.tcl flow/slew_repair.tcl flow/eco_guides.tcl flow/eco_round.tcl flow/eco_reroute.tcl \
	flow/sram_leaves.tcl flow/eco_final.tcl
FINAL_INPUTS = flow/config.mk flow/backend.mk flow/finish.mk

$(STAMPS)/synth.sum: INPUTS = $(SYNTH_INPUTS)
$(STAMPS)/floorplan.sum: INPUTS = $(FLOORPLAN_INPUTS)
$(STAMPS)/place.sum: INPUTS = $(PLACE_INPUTS)
$(STAMPS)/cts.sum: INPUTS = $(CTS_INPUTS)
$(STAMPS)/grt.sum: INPUTS = $(GRT_INPUTS)
$(STAMPS)/drt.sum: INPUTS = $(DRT_INPUTS)
$(STAMPS)/antenna.sum: INPUTS = $(ANTENNA_INPUTS)
$(STAMPS)/route.sum: INPUTS = $(ECO_INPUTS)
$(STAMPS)/final.sum: INPUTS = $(FINAL_INPUTS)

# A stamp is rewritten only when the content of its inputs changes, so a stage
# reruns on edits and not on touched files.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.done: $(STAMPS)/synth.sum $(VIEWS)/$(SRAM).lib $(VIEWS)/$(SRAM).lef
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.sum
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.sum
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sum
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# Global routing is a stage of its own, so that its overflow and timing can
# be judged before the much longer detailed routing starts.
$(STAMPS)/grt.done: $(STAMPS)/cts.done $(STAMPS)/grt.sum
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	touch $@

# Detailed routing, then its antenna rounds as a step of their own, each
# writing its database, so that a stopped run starts again from the last one
# written; both kept apart from the timing ECO so that the ECO can run again
# on the same routed database. The detailed router runs at DRT_CORES threads
# (the result repeats at a fixed count): it took over four hours at 8 on run
# reset_edge, and nothing else of the flow runs beside it.
DRT_CORES = 12
$(STAMPS)/drt.done: $(STAMPS)/grt.done $(STAMPS)/drt.sum
	$(ORFS) do-5_2_route SKIP_ANTENNA_REPAIR_POST_DRT=1 NUM_CORES=$(DRT_CORES)
	mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	touch $@

$(STAMPS)/antenna.done: $(STAMPS)/drt.done $(STAMPS)/antenna.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/antenna_rounds.tcl RUN_LOG_NAME_STEM=5_2_antenna NUM_CORES=$(DRT_CORES)
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_before_eco.odb
	touch $@

# The timing ECO repairs on extracted parasitics and reroutes what it
# touched, before fill: a first round on the detailed route's extraction,
# then the later rounds (ECO_ROUNDS), each on the extraction of the round
# before, and the last stage (eco_final.tcl: tie cells to the banks' pins,
# gate copies for far registers), whose extraction reports the slack. Run
# tap_leaf's layout took the first two rounds; rounds 3 and 4 serve
# layouts that those leave short of setup or slew.
ECO_ROUNDS ?= 2
$(STAMPS)/route.done: $(STAMPS)/antenna.done $(STAMPS)/route.sum
	cp $(RESULTS)/5_2_route_before_eco.odb $(RESULTS)/5_2_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract ECO_SPEF=5_2_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_report \
	  ECO_SPEF=5_2_after_eco ECO_REPORT=1
	for round in $(ECO_ROUNDS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=5_2_eco$$round ECO_ROUND=$$round \
	  && $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco$${round}_report \
	    ECO_SPEF=5_2_after_eco$$round ECO_REPORT=1 || exit 1; \
	done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_2_eco_final
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_final_report \
	  ECO_SPEF=5_2_after_eco_final ECO_REPORT=1
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/route.done $(STAMPS)/final.sum
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# Final layout for the hand-off and its reports. FINAL_ODB and FINAL_GDS can
# name another run's layout, and PARASITICS the sign-off extraction of that
# layout (one SPEF a corner). RUN_NAME goes into every generated header.
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_GDS ?= $(FINAL_ODB:.odb=.gds)
PARASITICS ?= build/signoff/pelite_bpc/parasitics
RUN_NAME ?=
COMMIT := $(shell git describe --always --dirty 2>/dev/null)
FINAL_DONE := $(if $(filter $(RESULTS)/6_final.odb,$(FINAL_ODB)),$(STAMPS)/final.done)
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Hold by mode and corner, between the trees in shift mode, and at the SRAMs
HOLD := build/hold
hold-report: $(FINAL_DONE)
	scripts/timing_sessions.sh scripts/hold_report.tcl $(FINAL_ODB) $(PARASITICS) $(HOLD)
	tclsh scripts/hold_tables.tcl $(HOLD) $(HOLD)/hold_report.rst "$(RUN_NAME)" "$(COMMIT)"

# Clock latency at every data port, insertion delay and skew
LATENCY := build/latency
port-latency: $(FINAL_DONE)
	scripts/timing_sessions.sh scripts/port_latency.tcl $(FINAL_ODB) $(PARASITICS) $(LATENCY)
	tclsh scripts/port_latency_table.tcl $(LATENCY) $(LATENCY)/port_latency.rst "$(RUN_NAME)" "$(COMMIT)"

# Hand-off views: GDS, abstract LEF, netlists, the sign-off SPEF of each
# corner, and stand-alone constraints and a timing model for each mode and
# corner, each in a session of its own, with the hold report and the port
# latency table
HANDOFF := build/handoff
handoff: export HANDOFF_DIR = $(abspath $(HANDOFF))
handoff: export HANDOFF_ODB = $(abspath $(FINAL_ODB))
handoff: export HANDOFF_RUN = $(RUN_NAME)
handoff: export HANDOFF_PARASITICS = $(abspath $(PARASITICS))
handoff: export HANDOFF_COMMIT = $(COMMIT)
handoff: export SRAM_LIB = $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
handoff: export PROJECT_DIR = $(CURDIR)
handoff: $(FINAL_DONE) hold-report port-latency
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/logs
	cp $(FINAL_GDS) $(HANDOFF)/pelite_bpc.gds
	for corner in $(CORNERS); do \
	  test $(PARASITICS)/$$corner.spef -nt $(FINAL_ODB) \
	    || { echo "$(PARASITICS)/$$corner.spef is missing or older than $(FINAL_ODB)"; exit 1; }; \
	  cp $(PARASITICS)/$$corner.spef $(HANDOFF)/pelite_bpc_$$corner.spef; \
	done
	$(call session,flow/handoff_layout.tcl,$(HANDOFF)/logs/layout.log)
	for mode in func shift; do \
	  for corner in $(CORNERS); do \
	    export HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner; \
	    $(call session,flow/handoff_sdc.tcl,$(HANDOFF)/logs/$${mode}_$${corner}_sdc.log); \
	    $(call session,flow/handoff.tcl,$(HANDOFF)/logs/$${mode}_$${corner}_model.log); \
	  done; \
	done
	cp $(HOLD)/hold_report.rst $(LATENCY)/port_latency.rst $(HANDOFF)/

# One OpenROAD session with its log, whose end is shown if it fails
session = openroad -exit -no_init -threads 4 $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }

# The hand-off views read back outside the flow at the slow and the fast
# corner, as a record of what the chip top will see
STA ?= $(firstword $(shell command -v sta) openroad)
handoff-check:
	@mkdir -p $(HANDOFF)/check
	@status=0; \
	for mode in func shift; do \
	  for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    CHECK_DIR=$(HANDOFF) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	      $(STA) -no_init -threads 4 -exit scripts/handoff_check.tcl > $(HANDOFF)/check/$${mode}_$$corner.log 2>&1 \
	      || { tail -3 $(HANDOFF)/check/$${mode}_$$corner.log; status=1; }; \
	    grep -h "^Hand-off" $(HANDOFF)/check/$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Floorplan picture of the globally routed database, cells and power grid
# only, for the run records
floorplan-picture: $(STAMPS)/grt.done
	echo 'read_db $(RESULTS)/5_1_grt.odb; write_def build/5_1_grt.def' > build/write_def.tcl
	openroad -exit -no_init build/write_def.tcl > build/write_def.log
	klayout -b -r scripts/floorplan_picture.py -rd def_file=build/5_1_grt.def -rd png=build/floorplan.png \
	  -rd lefs="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(abspath $(VIEWS))/$(SRAM).lef"

# Layout picture for the README and the run records
picture: $(STAMPS)/final.done
	klayout -b -r scripts/layout_picture.py -rd gds=$(RESULTS)/6_final.gds -rd png=build/layout.png

# Sign-off of the final layout, then the project's own checks, which run
# whatever the verdict. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: $(STAMPS)/final.done
	@status=0; \
	signoff run signoff/pelite_bpc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k check-scan check-fourstate check-race check-clock check-floorplan check-proofs \
	  CHECK_ODB=$(RESULTS)/6_final.odb || status=1; \
	exit $$status

# Floorplan and scan check on the placed database, utilization included.
# CHECK_ODB names another database to check. On a later stage, utilization is
# reported and the cells added since placement are counted against the
# placed database beside it, or PLACED_ODB.
check-floorplan: $(if $(CHECK_ODB),,$(STAMPS)/place.done)
	$(ORFS) run CHECK_ODB=$(abspath $(CHECK_ODB)) PLACED_ODB=$(abspath $(PLACED_ODB)) \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

clean:
	rm -rf $(BUILD)

include scripts/checks.mk

FORCE:

# Early sign-off: constraints and taps of the placed database in every mode
early: $(STAMPS)/place.done
	signoff run signoff/pelite_bpc.toml -j $(SIGNOFF_CORES) --early $(RESULTS)/3_place.odb
