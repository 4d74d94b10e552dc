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

*GDS of run tap_leaf after its second ECO round, layout of commit 5eabf71
(`make route ECO_ROUNDS=2`, `make picture`).*

**The design is not signed off.** The layout of the mended RTL (commit
3be7d31, `rst_smp_n` clears the smp side at a clock edge) with the SRAM
read path timed at ss with the access at 2.2 times the typical view
(commit 1e7de53) is routed and through two ECO rounds (run tap_leaf,
layout of commit 5eabf71 built as `make route ECO_ROUNDS=2`). On it the
full sign-off run (commit f2fe3ac) passed 27 checks and failed clocks and
electrical, whose items now stand in `signoff/pending` (a run of those two
checks then ends `SIGNOFF OPEN`): clock slew at tt is 166.94 ps
against 150 ps at 4 of 6,851 clock pins, and one SRAM `addr1` pin is
0.02 ps over its 0.04 ns slew limit at ss. Setup and hold are met at every
corner in both modes, and the SRAM read path has +0.114 ns at ss (est.).
Our clock-target script still misses the `clk_smp` insertion at ss by
0.036 ns. Release 1.0 (layout route_band, RTL before 3be7d31, old SRAM
derate) remains the last layout with `SIGNOFF PASS`.

## Targets and results

Figures come from the runs and commits in the table. Run tap_leaf means
its layout after the second ECO round (commit 5eabf71, `make route
ECO_ROUNDS=2`; sign-off at commit f2fe3ac). Run route_band means its
seventh pass with the ECO rounds (release 1.0's layout). SRAM figures rest
on the typical view (est.).

| Target | Limit | Figure | Run | Commit |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | 27 passed; clocks and electrical fail, now listed in `signoff/pending` (OPEN) (release 1.0: PASS, 29 passed) | tap_leaf; release_1_0 | 5eabf71; f2fe3ac; 0120b9f |
| Outline | ≤ 3.50 mm², 1.98 to 2.02:1 | 3.483 mm², 2.001:1 | tap_leaf | 5eabf71; f2fe3ac |
| Utilization, placed design | 46 ± 2% | 47.1%, held in CI (52.6% on the final layout, reported) | tap_leaf | 9e9d257; 5eabf71 |
| Routing, antennas, DRC, LVS | clean | clean | tap_leaf | 5eabf71; f2fe3ac |
| Setup, func, ss / tt / ff | ≥ 0 | +0.101 / +2.512 / +3.323 ns | tap_leaf | 5eabf71; f2fe3ac |
| Setup, shift, ss / tt / ff | ≥ 0 | +3.485 / +5.514 / +6.410 ns | tap_leaf | 5eabf71; f2fe3ac |
| SRAM read path setup, ss, access 2.2 × typical | ≥ 0 | +0.114 ns (est.), bank 7 `dout0[1]` | tap_leaf | 5eabf71; f2fe3ac |
| Hold, func, ss / tt / ff | ≥ 0 | +0.450 / +0.173 / +0.079 ns | tap_leaf | 5eabf71; f2fe3ac |
| Hold, shift, ss / tt / ff | ≥ 0 | +0.264 / +0.139 / +0.079 ns | tap_leaf | 5eabf71; f2fe3ac |
| Slew, capacitance | no pin over | capacitance none over; slew: bank 0 `addr1[3]` 0.04002 ns at ss against the SRAM view's 0.04 ns, **missed** (after the first ECO round: 77 pins, up to 1.334 ns) | tap_leaf | 5eabf71; f2fe3ac |
| SRAM `dout0` load | ≤ 27.6 fF | none over (11.38 fF the most) | tap_leaf | 5eabf71; f2fe3ac |
| Clock slew at registers, tt | ≤ 150 ps | 166.94 ps at 4 of 6,851 pins, **missed** | tap_leaf | 5eabf71; f2fe3ac |
| Port skew, `clk_smp`, ss | ≤ 0.5 ns | 0.236 ns | tap_leaf | 5eabf71; f2fe3ac |
| Insertion, `clk_smp`, ss / tt / ff | ≤ 3.5 ns | 3.536 / 2.002 / 1.355 ns, **missed** at ss by 0.036 ns | tap_leaf | 5eabf71; f2fe3ac |
| Insertion, `clk_lnk`, ss / tt / ff | ≤ 3.0 ns | 1.743 / 0.984 / 0.653 ns | tap_leaf | 5eabf71; f2fe3ac |
| Skew, `clk_smp`, ss / tt / ff | ≤ 0.6 ns | 0.540 / 0.306 / 0.218 ns | tap_leaf | 5eabf71; f2fe3ac |
| Skew, `clk_lnk`, ss / tt / ff | ≤ 0.6 ns | 0.093 / 0.060 / 0.040 ns | tap_leaf | 5eabf71; f2fe3ac |
| Shift mode, `scan_clk`, ss | reported | 3.996 ns (`clk_smp` tree), 2.354 ns (`clk_lnk` tree) | tap_leaf | 5eabf71; f2fe3ac |
| Hold buffers | < 8% of cell area | 0.06% (25 cells) | tap_leaf | 5eabf71; f2fe3ac |
| SRAM input hold, ss | reported | +0.543 ns (est.), bank 4 `din0[19]` | tap_leaf | 5eabf71; f2fe3ac |
| Static IR drop | ≤ 3% per rail | 0.77% (est.) | tap_leaf | 5eabf71; f2fe3ac |
| Power, workload, tt | reported | 110.21 mW | tap_leaf | 5eabf71; f2fe3ac |
| Input stalls, workload | 0 over ≥ 512 blocks | 0 over 768 | bench, in the sign-off | f2fe3ac |
| Last read to first FIFO word | ≤ 10 cycles | assertion holds | bench, in the sign-off | f2fe3ac |
| Bench on both netlists | passes | passes | tap_leaf | 5eabf71; f2fe3ac |
| Scan shift, every chain | passes | 8 chains, 1,247 cycles | tap_leaf | 5eabf71; f2fe3ac |
| Four-state after reset, RTL | no unknown output | passes | tap_leaf | 5eabf71; f2fe3ac |
| Reset race, RTL | passes | 10 seeds | tap_leaf | 5eabf71; f2fe3ac |
| Proofs of mutants M1, M2, clock select | pass | pass | tap_leaf (`make check-proofs`) | f2fe3ac |
| Coverage, lines and branches | 90% | 100% | coverage, in the sign-off | f2fe3ac |
| Mutants killed, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 | mutants, in the sign-off | f2fe3ac |
| Cells | near 34,000, at most 68,000 | 38,996 (synthesis) | tap_leaf | f2fe3ac |

Release 1.0's layout (route_band) read, with the RTL before 3be7d31 and the
SRAM at 1.10 times typical at ss: setup +0.172 ns at ss, hold +0.070 ns at
ff, `clk_smp` insertion 4.633 ns and skew 1.646 ns at ss (both missed),
clock slew 138.9 ps at tt (run records route_band and release_1_0).

## Closed and open

**Closed.** The RTL, frozen at commit 0781f91 and changed since for the
NAND-pair clock select (commit c0b293c) and for the reset of the smp side
on a clock edge (commit 3be7d31), passes its testbench, coverage, the
reset race testbench (`make check-race`, which fails on the RTL before
3be7d31), the four-state simulation and the ingest proof. The layout of
that RTL with the SRAM read path timed at ss with the access at 2.2 times
the typical view is routed clean (run tap_leaf): setup and hold are met at
every corner in both modes, the read path has +0.114 ns at ss (est.),
`clk_smp` skew is met at every corner, and every check of the sign-off
command passes on it but clocks and electrical. The placed design meets
the utilization target (47.1%).

**Open.** On run tap_leaf's layout:

- Clock slew at tt is 166.94 ps against 150 ps at 4 of 6,851 clock pins;
  the worst is a flop 225 um (Manhattan) from the clock-gate copy that
  drives it and one other flop. The ECO keeps clock gates at their size
  and moves no register, so no ECO round mends it yet.
- One SRAM pin (bank 0 `addr1[3]`) has 0.04002 ns of slew at ss against
  the view's 0.04 ns. The ECO step that moves the banks' tie cells to
  their pins runs from the fourth round, and this layout had two.
- `clk_smp` insertion at ss is 3.536 ns against 3.5 ns (our clock-target
  script).
- Hand-off views, the hold report and the port latency table are still
  release 1.0's; they are not rebuilt for this layout.

The sign-off command therefore ends `SIGNOFF OPEN` at best, and release 1.0
(route_band) is still the last layout with `SIGNOFF PASS`. The layout
was built as `make route ECO_ROUNDS=2` (the first two of the four ECO
rounds, for time); a plain `make route` runs all four. The detailed
router does not always repeat after an ECO round. Run records tap_leaf,
reset_edge and balanced_tree and the History of the band layout give the
details.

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
`ECO_ROUNDS` names the rounds after the first, `2 3 4` unless set) and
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
