# Pelite-BPC

Pelite-BPC is the bit-plane block compressor of a phased-array ultrasonic
acquisition chip. It takes eight channels of 16-bit samples on a 128-bit
AXI4-Stream at 80 MHz (`clk_smp`), turns each channel into 64-sample
blocks through a corner-turn buffer of eight SRAM banks, codes each block
as its exponent and bit planes, and sends frames on a 64-bit AXI4-Stream
at 100 MHz (`clk_lnk`). It is one hard block, `pelite_bpc`, in sky130hd
with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros, full scan and clock
gating.

![Band layout](runs/route_band_final.png)

*GDS of run route_band, seventh pass with the ECO rounds, at commit
5c8b695 (`make picture`).*

**The design is not signed off.** The sign-off command passes on the best
layout (route_band, commit 5c8b695) and on release 1.0 (`make signoff` in
a clean clone of commit 0120b9f), but that layout misses the `clk_smp`
insertion and skew targets of our own scripts, and it was built from RTL
whose `rst_smp_n` could put a stale FIFO word on `m_axis` and timed the
SRAM read path with an access too short for ss. The RTL is mended (commit
3be7d31) and the read path is now timed with the access at ss taken at 2.2
times the typical view (commit 1e7de53). A layout of both (run
reset_edge) stopped in detailed routing, and a second one (run tap_leaf,
commit 9e9d257: each `clk0` leaf on a first-level driver of its own, the
router's hotspot under the placement blockage, detailed routing and its
antenna rounds saved apart) routed to 0 violations in 1 h 28 min;
neither has its ECO or sign-off yet. The misses stand
in `signoff/pending`.

## Targets and results

Figures come from the commits in the table. Run route_band means its
seventh pass with the ECO rounds. SRAM figures rest on the typical view
(est.).

| Target | Limit | Figure | Run | Commit |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 29 passed | route_band; release_1_0 | 5c8b695; 0120b9f |
| Outline | ≤ 3.50 mm², 1.98 to 2.02:1 | 3.483 mm², 2.001:1 | route_band | 5c8b695 |
| Utilization, placed design | 46 ± 2% | 47.1%, held in CI (51.5% on the final layout of route_band, reported) | tap_leaf; route_band | 9e9d257; 5c8b695 |
| Routing, antennas, DRC, LVS | clean | clean | route_band | 5c8b695 |
| Setup, func, ss / tt / ff | ≥ 0 | +0.172 / +2.398 / +3.284 ns, with the SRAM at 1.10 × typical at ss | route_band | 5c8b695 |
| SRAM read path setup, ss, access 2.2 × typical | ≥ 0 | -0.247 ns (est.) on the global route, not yet routed (-0.045 ns after the tree) | tap_leaf | 9e9d257 |
| Hold, func, ss / tt / ff | ≥ 0 | +0.283 / +0.117 / +0.070 ns | route_band | 5c8b695 |
| Hold, shift, ss / tt / ff | ≥ 0 | +0.283 / +0.117 / +0.059 ns | route_band | 5c8b695 |
| Slew, capacitance | no pin over | none over at any corner | route_band | 5c8b695 |
| SRAM `dout0` load | ≤ 27.6 fF | none over | route_band | 5c8b695 |
| Clock slew at registers, tt | ≤ 150 ps | 138.9 ps | route_band | 5c8b695 |
| Port skew, `clk_smp`, ss | ≤ 0.5 ns | 0.111 ns | route_band | 5c8b695 |
| Insertion, `clk_smp`, ss / tt / ff | ≤ 3.5 ns | 4.633 / 2.621 / 1.706 ns, **missed**; balanced tree, routed before the ECO: 3.641 / 2.032 / 1.358 ns | route_band; balanced_tree | 5c8b695; ff16575 |
| Insertion, `clk_lnk`, ss / tt / ff | ≤ 3.0 ns | 1.683 / 0.951 / 0.631 ns | route_band | 5c8b695 |
| Skew, `clk_smp`, ss / tt / ff | ≤ 0.6 ns | 1.646 / 0.948 / 0.595 ns, **missed**; balanced tree, routed before the ECO: 0.553 / 0.286 / 0.183 ns | route_band; balanced_tree | 5c8b695; ff16575 |
| Skew, `clk_lnk`, ss / tt / ff | ≤ 0.6 ns | 0.106 / 0.066 / 0.042 ns | route_band | 5c8b695 |
| Shift mode, `scan_clk`, ss | reported | 4.933 ns (`clk_smp` tree), 2.240 ns (`clk_lnk` tree) | route_band | 5c8b695 |
| Hold buffers | < 8% of cell area | 1.66% (733 cells) | route_band | 5c8b695 |
| SRAM input hold, ss | reported | +0.446 ns (est.) | route_band | 5c8b695 |
| Static IR drop | ≤ 3% per rail | 0.78% (est.) | route_band | 5c8b695 |
| Power, workload, tt | reported | 107.67 mW | route_band | 5c8b695 |
| Input stalls, workload | 0 over ≥ 512 blocks | 0 over 768 | bench, in the sign-off | 5c8b695 |
| Last read to first FIFO word | ≤ 10 cycles | assertion holds | bench, in the sign-off | 5c8b695 |
| Bench on both netlists | passes | passes | route_band | 5c8b695 |
| Scan shift, every chain | passes | 8 chains, 1,247 cycles | route_band | 5c8b695 |
| Four-state after reset, RTL | no unknown output | passes | route_band | 5c8b695 |
| Proofs of mutants M1, M2 | pass | pass | release_1_0 | 0120b9f |
| Coverage, lines and branches | 90% | 100% | coverage check | e0fb1a5 |
| Mutants killed, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 | mutants check | e0fb1a5 |
| Cells | near 34,000, at most 68,000 | 38,656 | synth_lanes3 | 7d0b7c9 |

## Closed and open

**Closed.** The RTL, frozen at commit 0781f91 and changed since for the
NAND-pair clock select (commit c0b293c) and for the reset of the smp side
on a clock edge (commit 3be7d31), passes its testbench, coverage, the
reset race testbench (`make check-race`, which fails on the RTL before
3be7d31), the four-state simulation and the ingest proof. The band
floorplan routes. The placed design meets the utilization target (47.1%,
run tap_leaf). Every check of the sign-off command passes on the best
layout and on release 1.0, whose hand-off views are built and read back.

**Open.** No layout of the mended RTL and the read path timed with the
access at ss taken at 2.2 times the typical view has been routed to the
end. Run reset_edge stopped in detailed routing at 46 violations. Run
tap_leaf (commit 9e9d257) reads, on its global route, -0.247 ns on the
read path at ss (est.) and `clk_smp` 3.042 to 3.527 ns (skew 0.486 ns),
and its detailed route has 0 violations after 29 iterations (run
reset_edge's stopped at 46 after 39); of two antenna rounds, the first
rerouted to 0 and the second stopped with the session, so its ECO, final
layout and sign-off are not made. The ECO's new first step, which sizes each `clk0`
leaf again on the extraction (commit 728b14a), moved that read path from
-0.129 to +0.047 ns when tried on this global route's estimate read back
as SPEF (est.); it has not yet run on a routed layout. The best signed-off layout is still route_band's, with the old
RTL and the old SRAM derate. The balanced tree missed the tree-stage
limit of 3.2 ns in three attempts (run balanced_tree). The detailed router
does not always repeat after the ECO's second round. Run records
tap_leaf, reset_edge and balanced_tree and the History of the band layout give the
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
(detailed routing, antenna rounds and ECO rounds, each step saved) and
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
