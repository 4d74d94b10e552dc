# Pelite-BPC

Pelite-BPC is the bit-plane block compressor of a phased-array ultrasonic
acquisition chip. It takes eight channels of 16-bit samples on a 128-bit
AXI4-Stream at 80 MHz (`clk_smp`), turns each channel into 64-sample
blocks through a corner-turn buffer of eight SRAM banks, codes each block
as its exponent and bit planes, and sends frames on a 64-bit AXI4-Stream
at 100 MHz (`clk_lnk`). It is one hard block, `pelite_bpc`, in sky130hd
with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, full scan and clock
gating.

![Layout of run tap_leaf](runs/tap_leaf_final.png)

*GDS of run tap_leaf after its last ECO stage, layout of commit 6e73010
(`make route`, `make final`, `make picture`).*

**The sign-off passed on run tap_leaf's layout, but that layout breaks the
antenna rule at two SRAM inputs.** Measured on its GDS with the metal and
gates inside the SRAM macros, bank 0 `addr0[3]` and bank 7 `addr0[7]` read
577 and 479 against 400 on met3. The flow and the sign-off read the SRAM
from a copy of its LEF whose gate areas left that inner metal out, so both
passed it. The copy now gives every SRAM input a gate area of 0.06 um2
(commit d1aa3e1); read with it, the same layout fails the sign-off's
antenna check on 48 nets. Run gate_area, the layout built with that copy,
is finished (layout of commit 8b6775f, whose flow is that of d1aa3e1) but
not signed off: the sign-off fails on 11 antenna nets at the data inputs
of the two turned banks, which the flow's repair cannot see behind their
pin escapes, and on 4 pins up to 0.036 ns over the slew limit at ss (run record
gate_area). The hand-off therefore stays run tap_leaf's, and the figures
below are its own (layout of commit 6e73010, signed off at commit
10f3315).

## Targets and results

Figures come from the runs and commits in the table. Run tap_leaf means
its layout after the last ECO stage (layout of commit 6e73010; sign-off,
own checks and hand-off at commit 10f3315). SRAM figures rest on the
typical view (est.).

| Target | Limit | Figure | Run | Commit |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 29 passed | tap_leaf | 6e73010; 10f3315 |
| Outline | ≤ 3.50 mm², 1.98 to 2.02:1 | 3.483 mm², 2.001:1 | tap_leaf | 6e73010; 10f3315 |
| Utilization, placed design | 46 ± 2% | 47.1%, held in CI (52.6% on the final layout, reported) | tap_leaf | 9e9d257; 10f3315 |
| Routing, DRC, LVS | clean | clean | tap_leaf | 6e73010; 10f3315 |
| Antennas | no net over | clean in the sign-off; **2 nets over** on the GDS with the SRAMs' inner metal (577 and 479 against 400, met3) | tap_leaf | 6e73010 |
| Setup, func, ss / tt / ff | ≥ 0 | +0.069 / +2.511 / +3.323 ns | tap_leaf | 6e73010; 10f3315 |
| Setup, shift, ss / tt / ff | ≥ 0 | +3.486 / +5.515 / +6.410 ns | tap_leaf | 6e73010; 10f3315 |
| SRAM read path setup, ss, access 2.2 × typical | ≥ 0 | +0.071 ns (est.), bank 7 `dout0[1]`, clock-target script; the sign-off reads +0.069 ns (est.) on the same path | tap_leaf | 6e73010; 10f3315 |
| Hold, func, ss / tt / ff | ≥ 0 | +0.450 / +0.173 / +0.080 ns | tap_leaf | 6e73010; 10f3315 |
| Hold, shift, ss / tt / ff | ≥ 0 | +0.265 / +0.140 / +0.080 ns | tap_leaf | 6e73010; 10f3315 |
| Slew, capacitance | no pin over | none over | tap_leaf | 6e73010; 10f3315 |
| SRAM `dout0` load | ≤ 27.6 fF | none over | tap_leaf | 6e73010; 10f3315 |
| Clock slew at registers, tt | ≤ 150 ps | 138.75 ps | tap_leaf | 6e73010; 10f3315 |
| Port skew, `clk_smp`, ss | ≤ 0.5 ns | 0.246 ns | tap_leaf | 6e73010; 10f3315 |
| Insertion, `clk_smp`, ss / tt / ff | ≤ 3.5 ns | 3.535 / 2.001 / 1.355 ns, **missed** at ss by 0.035 ns | tap_leaf | 6e73010; 10f3315 |
| Insertion, `clk_lnk`, ss / tt / ff | ≤ 3.0 ns | 1.743 / 0.984 / 0.653 ns | tap_leaf | 6e73010; 10f3315 |
| Skew, `clk_smp`, ss / tt / ff | ≤ 0.6 ns | 0.547 / 0.305 / 0.218 ns | tap_leaf | 6e73010; 10f3315 |
| Skew, `clk_lnk`, ss / tt / ff | ≤ 0.6 ns | 0.093 / 0.060 / 0.040 ns | tap_leaf | 6e73010; 10f3315 |
| Shift mode, `scan_clk`, ss | reported | 3.995 ns (`clk_smp` tree), 2.355 ns (`clk_lnk` tree) | tap_leaf | 6e73010; 10f3315 |
| Hold buffers | < 8% of cell area | 0.06% (25 cells) | tap_leaf | 6e73010; 10f3315 |
| SRAM input hold, ss | reported | +0.544 ns (est.), bank 4 `din0[19]` | tap_leaf | 6e73010; 10f3315 |
| Static IR drop | ≤ 3% per rail | 0.77% (est.) | tap_leaf | 6e73010; 10f3315 |
| Power, workload, tt | reported | 110.24 mW | tap_leaf | 6e73010; 10f3315 |
| Input stalls, workload | 0 over ≥ 512 blocks | 0 over 768 | bench, in the sign-off | 10f3315 |
| Last read to first FIFO word | ≤ 10 cycles | assertion holds | bench, in the sign-off | 10f3315 |
| Bench on both netlists | passes | passes | tap_leaf | 6e73010; 10f3315 |
| Scan shift, every chain | passes | 8 chains, 1,247 cycles | tap_leaf | 6e73010; 10f3315 |
| Four-state after reset, RTL | no unknown output | passes | tap_leaf | 10f3315 |
| Reset race, RTL | passes | 10 seeds | tap_leaf | 10f3315 |
| Proofs of mutants M1, M2, clock select | pass | pass | tap_leaf (`make check-proofs`) | 10f3315 |
| Coverage, lines and branches | 90% | 100% | coverage, in the sign-off | 10f3315 |
| Mutants killed, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 | mutants, in the sign-off | 10f3315 |
| Cells | near 34,000, at most 68,000 | 38,996 (synthesis) | tap_leaf | 10f3315 |

Release 1.0's layout (route_band) read, with the RTL before 3be7d31 and the
SRAM at 1.10 times typical at ss: setup +0.172 ns at ss, hold +0.070 ns at
ff, `clk_smp` insertion 4.633 ns and skew 1.646 ns at ss (both missed),
clock slew 138.9 ps at tt (run records route_band and release_1_0).

## Closed and open

**Closed.** The RTL, frozen at commit 0781f91 and changed since for the
NAND-pair clock select (commit c0b293c) and for the reset of the smp side
on a clock edge (commit 3be7d31), passes its testbench, coverage, the
reset race testbench (`make check-race`, which fails on the RTL before
3be7d31), the four-state simulation and the proofs. Since commit e564b1d
the testbench's `reset_smp` run also holds the rule that the input stays
held after `rst_smp_n` until the link has taken the word on `m_axis` and
any aborted trailer, with a trailer and an aborted trailer held on the port
for 300 cycles. It fails on a framer whose `drained` ignores the output
and skid registers once no frame is open at the port, which passed every
test before. The layout of that RTL with the SRAM read path timed at ss
with the access at 2.2 times the typical view (run tap_leaf, layout of
commit 6e73010) passes the sign-off command (`SIGNOFF PASS`, commit
10f3315): setup and hold are met at every corner in both modes, the read
path has +0.071 ns at ss (est.), no pin is over its slew or capacitance
limit, clock slew at tt is 138.75 ps, and `clk_smp` skew is met at every
corner. The placed design meets the utilization target (47.1%). The
hand-off views, the hold report and the port latency table are of this
layout (`make handoff RUN_NAME=tap_leaf` at commit 10f3315).

**Open.**

- Run tap_leaf's layout breaks the antenna rule at bank 0 `addr0[3]` and
  bank 7 `addr0[7]` (577 and 479 against 400 on met3) when its GDS is
  measured with the SRAMs' inner metal and gates. The flow and the
  sign-off read the SRAMs' LEF, whose copy now gives every input 0.06 um2
  of gate area so that the repair leaves room for the inner metal. On a
  net to one SRAM pin without a diode, the rule allows 125.6 um2 of met3
  side area outside the macro at an address pin and 38.6 um2 at `clk0`,
  and the flow now allows 24 um2. Run gate_area, the layout built with
  that copy, is finished and fails the sign-off on two items. Its antenna
  check finds 11 nets over, each from a buffer to a met4 `din0` pin of
  bank 0 or bank 7 with a long met4 run (111 to 232 um on the seven
  measured): while the router and the
  antenna repair run, the flow puts a block pin in place of each turned
  bank's escaped data pin, so the repair sees no gate on those nets. Its
  electrical check finds 4 pins at ss over the 0.75 ns slew limit (up to
  0.786 ns), which a third ECO round is meant for. The measurement on the
  GDS uses a KLayout script kept outside the repository, since the project
  writes no antenna check of its own, and it did not finish on run
  gate_area's final GDS, which is therefore not measured.
- `clk_smp` insertion at ss is 3.535 ns against 3.5 ns (our clock-target
  script; listed in `signoff/pending`). The latest sinks are the output
  FIFO's entry registers, whose first-level inverters drive 21 to 31
  gate-copy leaves. `make signoff` therefore exits 1 on this layout: the
  sign-off command passes, and `check-clock` fails on this item.
- The last ECO stage (`flow/eco_final.tcl`) mends a cause of the tree
  stage: its sets of registers stop halving below four, so a gate copy
  stood 122 to 233 um from one of its two or three registers. `flow/cts.tcl` is
  not changed for it, and the stage adds 6 gate copies and moves 9
  registers and diodes to them after the tree stage, on this layout.
- The layout was built stage by stage. `make route` and `make final` from
  the antenna step's database, in a fresh checkout of commit c2602d9 at 8
  threads, gave a layout whose DEF is identical to the signed-off one (the
  GDS differs in its date stamps only); the stages before the antenna step
  were not rerun for it, and the detailed router does not repeat wire for
  wire at another thread count. ECO rounds 3 and 4 (`make route ECO_ROUNDS="2 3 4"`) stay in
  `flow/eco_round.tcl` for layouts that two rounds leave short; this layout
  did not use them.

Run records gate_area, tap_leaf, reset_edge and balanced_tree and the History of the
band layout give the details.

## Building and testing

The test command, which CI runs through `.ci/run`:

```
bash .ci/run
```

It runs the model's unit tests and the reset race testbench, then `signoff run signoff/pelite_bpc.toml
--only lock,design,bench,coverage,mutants` beside `make place` and `make
check-floorplan`, then `make early`.

Stages are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`
(detailed routing, antenna rounds and ECO rounds, each step saved;
`ECO_ROUNDS` names the rounds after the first, `2` unless set, and the
last ECO stage follows them) and
`final`. `make signoff` builds everything to GDS
and runs the sign-off command and our checks (`check-scan`,
`check-fourstate`, `check-race`, `check-clock`, `check-floorplan`, `check-proofs`).
`make handoff` writes the views into `build/handoff/`. `build/` is never
committed.

## Tools

The project needs these tools:

- `signoff` (version 1.6d), the project's sign-off, configured in
  `signoff/pelite_bpc.toml`. Only SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus
  Verilog, KLayout, Magic and Netgen.
- The sky130A PDK with its SRAM macros (`$PDK_ROOT`).
- SymbiYosys with abc and z3, for `make check-proofs`.

Run history, tree trials and release runs are in `runs/`, and the
specification, interface and integration notes and design review in `doc/`.
