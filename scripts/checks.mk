# Project checks that the sign-off command does not make

CHECKS := build/checks
CHECK_RESULTS := build/flow/results/sky130hd/pelite_bpc/base

.PHONY: check-scan check-fourstate check-race check-clock check-proofs

# Scan shift on the latest database that holds the chains
SCAN_ODB ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.odb $(CHECK_RESULTS)/4_cts.odb $(CHECK_RESULTS)/3_place.odb))

check-scan:
	@test -n "$(SCAN_ODB)" || { echo "SCAN SHIFT FAIL: no placed database in $(CHECK_RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS)/scan
	CHECK_ODB=$(SCAN_ODB) CHECK_NETLIST=$(CHECKS)/scan/pelite_bpc.v \
	  openroad -exit -no_init -threads 1 scripts/scan_shift/write_netlist.tcl > $(CHECKS)/scan/netlist.log 2>&1 \
	  || { echo "SCAN SHIFT FAIL: no netlist from $(SCAN_ODB)"; exit 1; }
	scripts/scan_shift/run.sh $(CHECKS)/scan/pelite_bpc.v $(CHECKS)/scan

# Four-state simulation of the RTL
check-fourstate:
	scripts/fourstate.sh rtl $(CHECKS)/fourstate

# Reset race testbench on the RTL, over ten seeds (about 20 s)
check-race:
	scripts/reset_race.sh $(CHECKS)/reset_race

# Clock targets on the clock-tree database, and on the final one once it exists
CLOCK_ODBS ?= $(wildcard $(CHECK_RESULTS)/4_cts.odb $(CHECK_RESULTS)/6_final.odb)

check-clock:
	@test -n "$(CLOCK_ODBS)" || { echo "CLOCK TARGETS FAIL: no clock-tree database in $(CHECK_RESULTS)"; exit 1; }
	@status=0; \
	for odb in $(CLOCK_ODBS); do \
	  scripts/clock_targets.sh $$odb $(CHECKS)/clock/$$(basename $$odb .odb) || status=1; \
	done; \
	exit $$status

# The clk_smp root select on cell models (under a second), then the proofs for
# mutants that no port test can reach (about 6 and 15 to 20 minutes of abc pdr)
check-proofs:
	@mkdir -p $(CHECKS)/formal
	sby -f -d $(CHECKS)/formal/clock_select_function tests/formal/clock_select_function.sby
	sby -f -d $(CHECKS)/formal/ingest_fill_reset tests/formal/ingest_fill_reset.sby
	sby -f -d $(CHECKS)/formal/packer_first_room tests/formal/packer_first_room.sby
