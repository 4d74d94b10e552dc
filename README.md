# Pelite-BPC

Pelite-BPC is the bit-plane block compressor of a phased-array ultrasonic
acquisition chip. It takes eight channels of averaged 16-bit samples on a
128-bit AXI4-Stream at 80 MHz (`clk_smp`), turns each channel's record into
blocks of 64 samples through a corner-turn buffer of eight SRAM banks, codes
every block as its exponent and its significant bit planes, and sends the
coded frames on a 64-bit AXI4-Stream at 100 MHz (`clk_lnk`). It is one flat
hardened level, `pelite_bpc`, in sky130 (`sky130_fd_sc_hd`) with eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, full scan and clock gating.

![Routed band layout, run route_band (seventh pass, clock-edit ECO)](runs/route_band_final.png)

The picture is the GDS of the band layout (run `route_band`, seventh pass
with the clock-edit ECO):
three upright banks in the north row and three turned half a turn in the
south row face a central band of logic, with NW and SE turned at the
northwest and southeast corners. It shows the metal layers and the banks'
outlines, drawn by `make picture`.

**Status: not signed off. Release 1.0 is not made.** The best layout is
the seventh pass of run `route_band` with the clock-edit ECO: the flow of
commit 40f5da5 (a partial placement blockage at 80% over the band's
routing hotspot, global routing stopped after 10 congestion passes)
through detailed routing, the ECO of commit 475ef48 (six registers moved
off far tap leaves with their leaves' diodes, one delay stage taken out of
five SRAM clock branches, sizing, one delay stage behind the leaf of the
last register short of setup, hold buffers), fill, GDS and a full `signoff
run`. `make` at commit 475ef48 and later builds this layout. It passes
routing, antennas, DRC, LVS and parasitics, setup and hold in both modes
at ss, tt and ff (+0.054 ns of setup at ss), the clock slew at the
registers (138.7 ps at tt), the port skew at every corner, the crossings
and every functional check. The sign-off's open items are slew and
capacitance on long nets (1,025 slew and 31 capacitance pins at ss) and
the record of its figures; the own scripts miss the `clk_smp` insertion
and skew targets at ss and tt (4.232 ns, skew 1.252 ns at ss) and
utilization (50.5%). The slow edges
come from the global route's detours of long nets and from the tree
stage's long first-level nets in the gated branches. A slew ECO on the
same routed database that works from the routed wires and gives every
rerouted net back the guides of the layout's global route
(`flow/slew_repair.tcl`, `flow/eco_guides.tcl`, not yet called by the
flow) brought slew to 45 / 4 / 0 pins at ss / tt / ff and capacitance to
none, but missed setup by 0.041 ns and hold by 0.057 ns, so it is not the
best layout (run record `route_band`, slew ECO on the seventh pass). The hand-off views (`make handoff`), the
integration notes, the hold report and the port latency table in `doc/`
come from this layout; `make handoff-check` reads the views back with the
sign-off's worst slack.
`signoff/pending` lists every open sign-off item with its figure and cause. Figures name their run; the run table
(`runs/README.rst`) gives each run's commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | die area <= 3.50 mm2, width/height 1.98 to 2.02 | 2639.94 x 1319.20 um, 3.483 mm2, 2.001:1 | place_band |
| Utilization outside macros and halos | 46% | 50.5% on the final layout (44.0% without the buffers added in placement); missed | route_band, seventh pass, clock-edit ECO |
| Nets across any north-south cut | under about 70% of the band's tracks | 57% at most (976 nets at x = 1,000 um) | place_band |
| Global route | no overflow | 3D overflow 363 after 50 passes, route_band, fourth pass; 99 with all met3 and met4 tracks, fifth pass; 200 with the hotspot blockage, sixth pass; 212 after 10 passes, seventh pass; nearly all on the south banks' data edges; missed, the detailed route is the test | route_band, fourth to seventh pass |
| Detailed route | no violations | 0 after pass 28 and after each of three antenna rounds (1 net left over the antenna ratio), 0 after the ECO's reroute (pass 9) and its antenna round (7 nets) | route_band, seventh pass, clock-edit ECO |
| Antennas | no violation | 0 nets over the ratio (2,098 diodes after global routing, three rounds after detailed routing, one round of 7 nets in the ECO); sign-off antenna check passes | route_band, seventh pass, clock-edit ECO |
| Sign-off routing, LVS, DRC, parasitics | clean | pass: 0 opens, 0 shorts, 0 router violations, KLayout DRC clean | route_band, seventh pass, clock-edit ECO |
| Setup, func, ss | slack >= 0 | +0.054 ns, met; +2.220 ns at tt, +3.130 ns at ff; -0.080 ns (1 endpoint) on the first try of the clock-edit ECO, -0.081 ns (7 endpoints) with the sizing ECO alone, -0.236 ns on the sixth pass | route_band, seventh pass, clock-edit ECO |
| Hold, both modes, ss / tt / ff | slack >= 0 | func +0.212 / +0.051 / +0.002 ns; shift +0.212 / +0.041 / +0.002 ns; met | route_band, seventh pass, clock-edit ECO |
| Slew, capacitance | clean | 1,025 slew and 31 capacitance pins over at ss (worst 2.278 ns at a diode on a long net, and 400.5 fF); 41 and 13 at tt, 19 and 7 at ff | route_band, seventh pass, clock-edit ECO |
| SRAM dout0 load | <= 27.6 fF | the sign-off's capacitance check at ff lists 7 pins over, the worst bank5 dout0[21] at 39.22 fF and dout0[30] at 35.09 fF | route_band, seventh pass, clock-edit ECO |
| Clock slew at the registers, tt | <= 150 ps | 138.7 ps at most, met | route_band, seventh pass, clock-edit ECO |
| Port skew, clk_smp | <= 0.5 ns (sign-off) | 0.156 / 0.145 / 0.088 ns at ss / tt / ff | route_band, seventh pass, clock-edit ECO |
| Insertion delay, clk_smp | <= 3.5 ns | final layout: 2.981 to 4.232 ns at ss, 1.670 to 2.363 at tt, 1.109 to 1.529 at ff (missed at ss; latest lanes[1].plane[16]) | route_band, seventh pass, clock-edit ECO |
| Insertion delay, clk_lnk | <= 3.0 ns | 1.678 / 0.948 / 0.629 ns at ss / tt / ff | route_band, seventh pass, clock-edit ECO |
| Skew within each domain | <= 0.6 ns | clk_smp 1.252 / 0.694 / 0.420 ns (missed at ss and tt), clk_lnk 0.101 / 0.064 / 0.041 ns | route_band, seventh pass, clock-edit ECO |
| Shift mode, from scan_clk, ss | reported on its own | clk_smp 3.279 to 4.530 ns, clk_lnk 2.133 to 2.234 ns; hold between the trees: clk_smp to clk_lnk +1.929 ns, clk_lnk to clk_smp +1.223 ns | route_band, seventh pass, clock-edit ECO |
| Hold buffers | < 8% of cell area | 253 cells, 2,532 um2, 0.59% | route_band, seventh pass, clock-edit ECO |
| SRAM input hold | reported, estimate | +0.666 ns (bank4) to +1.809 ns (bank2) at ss (est., typical view) | route_band, seventh pass, clock-edit ECO |
| Static IR drop | <= 3% per rail, 6 mW per SRAM | 0.78% (14.0 mV); sign-off ir check passes (est.) | route_band, seventh pass, clock-edit ECO |
| Power, workload at tt | reported | 107.18 mW; sign-off power check passes | route_band, seventh pass, clock-edit ECO |
| Sustained worst-case input | 0 stall cycles over >= 512 blocks | 0 over 768 blocks | bench, test=workload |
| Last SRAM read to first FIFO word | <= 10 cycles | RTL assertion, holds in every bench run | bench |
| Cells | near 34,000 (limit 68,000) | 38,656 at LANES = 3 | synth_lanes3 |
| Coverage | 90% of lines and branches | 100% of lines (579) and branches (299) | bench and coverage check, commit e0fb1a5 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20; both survivors shown unable to change an output | mutants check, commit e0fb1a5 |
| Bench on the synthesized and final netlists | passes | passes (gatesim, 24 items) | route_band, seventh pass, clock-edit ECO |
| Scan shift through every chain | passes | passed, 8 chains of 834 to 991 flops, 1,247 shift cycles at 40 ns, on the final netlist | route_band, seventh pass, clock-edit ECO |
| Proof that the zero-fill flag needs no reset (mutant M1) | passes | PASS, abc pdr in 6 min 0 s | release_1_0 |
| Proof that the packer's first-step room test never decides outside a flush (mutant M2) | passes | PASS, abc pdr in 10 min 30 s (1 h 10 min beside two route runs at commit cb3ab32) | release_1_0 |
| Four-state run after reset | no unknown control output | passed | check-fourstate on the RTL, beside route_band's checks |

## What is closed and what is open

Closed:

- The specification, interface and integration notes and the design review
  table (`doc/`), the reference model and its vectors, the RTL at three
  lanes, frozen at commit 0781f91 (specification, section RTL freeze), and
  the testbench with its twelve runs, all passing on the RTL.
- Design review L1 (routing capacity): the band floorplan needs at most 57%
  of the horizontal tracks at any cut (run `place_band`), and its detailed
  route ends at zero violations (run `route_band`), so the RTL stays at its
  freeze.
- Review findings F1 to F5 of the floorplan change, each with its check
  (design review table).
- Physical sign-off of the band layout (fourth pass before and after the
  sizing ECO, sixth pass after it, seventh pass after the sizing and the
  clock-edit ECO): routing, antennas, DRC, LVS and parasitics pass. The turned banks' data pins each get an
  escape (met4 to 0.5 um beyond the edge, a via to met3 on a track), routed
  as a block pin during every router call and joined to its net once after
  the ECO (`flow/pin_escape.tcl`); a tap stands in every untapped row piece
  and no keep-out sliver is under 3 um.
- Setup and hold in both modes at ss, tt and ff (+0.054 ns of setup at
  ss), the clock slew at the registers (138.7 ps at tt) and the port skew
  at every corner, on the seventh pass with the clock-edit ECO, whose
  sign-off passes its slack and clocks groups; the shift-mode hold between
  the trees (two lockup latches in chain 7). The routing hotspot of the fifth pass, relieved by a partial
  placement blockage during global placement (`flow/place_blockage.tcl`).
- Scan: eight chains, the clk_lnk flops inside chain 7 between two lockup
  latches, no chain ending on a synchronizer's first stage; the crossings
  check passes.
- The timing ECO runs through as a make stage (`flow/eco_extract.tcl`,
  `flow/eco.tcl`): its stops on GRT-0029, DRT-0509, DRT-1010, DRT-0352 and
  ORD-2008 were each traced and fixed (run record `route_band`). It repairs
  setup by sizing and pin swaps only, with every other cell locked, since
  the repeaters of the earlier buffering ECO were judged without wire
  (EST-0027) and then routed around the band. Ahead of the sizing it moves
  registers more than 400 um from their tap leaf to a nearer leaf
  (`flow/clock_sinks.tcl`) and takes a delay stage out of each SRAM clock
  branch whose reads miss setup while its writes and read hold keep their
  margins (`flow/sram_skew.tcl`); after the sizing, a register still
  within 0.1 ns of missing setup gets a delay stage behind its leaf where
  the leaf's other paths keep their margins (`flow/leaf_skew.tcl`).
- Mutants: 28 of 30 over all modules and 20 of 20 in control logic. The
  credit run catches the read credit's off-by-one. The ingest's zero-fill
  flag without reset is proved unable to change an output (`make
  check-proofs`), so that survivor is explained (design review M1). The
  packer's first-step room test stuck at 1 is proved unable to decide
  outside a flush, and a step that it takes in a flush cycle is cleared or
  overwritten before any output sees it (design review M2).
- The SRAM view's antenna figures come from the kit's own macro netlist.
- The hand-off scripts (`make handoff`, `make hold-report`, `make
  port-latency`, `make handoff-check`), run on the best layout (route_band,
  seventh pass with the clock-edit ECO, at commit 563df1a). Its figures
  fill the integration notes, the hold report and the port latency table
  in `doc/`, marked as not signed off.

Open:

- Slew and capacitance (1,025 slew and 31 capacitance pins over at ss on
  the seventh pass with the clock-edit ECO) and the `clk_smp` insertion
  and skew targets, from global-route detours in the full band and from
  the tree stage's long first-level nets (run record `route_band`): on the
  fourth pass 92 nets ran over 500 um longer than their pins' box, the
  worst 4,607 um for 993 um, and clock repeater nets up to 4,354 um for
  1,278 um. Most of them are sent out of the band by the first global
  route. Giving the router all met3 and met4 tracks (fifth pass, commit
  c131a1f) cut the overflow and the detours, but its detailed route did
  not converge in one region; a partial placement blockage there (sixth
  pass, commit 7404d81) let it converge, and global routing stopped after
  10 congestion passes (seventh pass, commit 40f5da5) left 3 nets detoured
  by over 2 mm before the repairs instead of 31. On the seventh pass the
  clock-edit ECO then met setup, hold and the clock slew at the registers.
  Slew repair by `repair_design` on the routed layout halved the slew
  misses (1,041 to 574 pins at the ECO's closing extraction), and new
  clock stages went on the 29 clock nets with edges over 0.6 ns at ss, but
  the incremental global route sent the rerouted nets around the band
  (3,926 um of wire for a 368 um box on one clock net), and setup fell to
  -0.77 and -6.41 ns (run record `route_band`, ECO variants on the seventh
  pass). A slew ECO on the same database sizes drivers, moves each
  read-data pin's first buffer to the pin, puts a repeater at the middle
  of each long net's routed path, splits the gated branches' first-level
  nets between two buffers at their leaves, and gives every rerouted net
  back its guides from the layout's global route. Without those guides,
  75 rerouted nets came back over 200 um longer (setup -3.103 ns); with
  them, the reroute converged and the sign-off found 45 / 4 / 0 slew pins
  and no capacitance pin, with setup -0.041 ns on one endpoint and hold
  -0.057 ns on scan inputs (run record `route_band`, slew ECO on the
  seventh pass). Clock repeaters on the root-to-gate and trunk nets made
  the gated branches behind them 0.5 ns later and were left out. What is
  left: a larger setup and hold margin in that ECO, a repeater for the
  nets whose wire is long though their pins are close (net19160, 2 mm for
  pins 563 um apart), and the `clk_smp` root-to-gate and trunk nets (0.75
  to 0.86 ns at ss), which need shorter nets from the tree stage.
  Every pass on this floorplan has missed slew and the `clk_smp` targets,
  so those items stand in `signoff/pending` with their best figures.
- The SRAM `dout0` load (R9): 10 of 256 pins over 27.6 fF at ff on the
  fourth pass with the sizing ECO (scratch script); on the seventh pass
  with the clock-edit ECO the sign-off's capacitance check at ff lists 7
  pins over, the worst bank5 `dout0[21]` at 39.22 fF. The slew ECO, which
  moves each read-data pin's first buffer to the pin, met the limit at
  every corner on a layout that misses timing (run record `route_band`,
  slew ECO on the seventh pass).
- Utilization on the best layout is 50.5% against 46 +/- 2% (the repair
  buffers and diodes added after placement; 44.0% without the buffers
  added in placement).
- Global routing ends with 3D overflow 363 on the fourth pass, 99 on the
  fifth, 200 on the sixth and 212 on the seventh (10 congestion passes),
  nearly all of it in the cells along the south banks' data edges;
  detailed routing clears it.
- runs/signoff.csv still holds the spine layout's figures; it is recorded
  again only from a layout that is signed off.
- Found by reading the RTL against the interface notes, not seen in any
  simulation: when `rst_lnk_n` is asserted just as the handshake after
  `rst_smp_n` ends, `s_axis_tready` can be high for one `clk_smp` cycle
  between the two flushes, because the flush request and its acknowledge
  cross in separate synchronizers. The beat taken in that cycle is handled
  after the second flush, so nothing is lost (interface notes, section on
  resets), but a rule that holds `s_axis_tready` low through both resets
  would not hold. The RTL stays at its freeze.

## Release 1.0

Release 1.0 is not signed off, because the best layout misses slew and
capacitance and the `clk_smp` insertion and skew targets (the open items
above). A release
run
(`make signoff` in a clean clone with an empty build folder, run record
`release_1_0`) built the flow inputs of commit 3342a26 in 3 hours 50
minutes to its sign-off and repeated the working run's figures to the last
digit: `SIGNOFF OPEN pelite_bpc (not signed off): 25 passed; open: slack,
clocks, electrical, record`. `signoff run signoff/pelite_bpc.toml
--release` was not run. Earlier release runs, of commits 606cb8e and
7b94199, stopped in their routing stages on errors since fixed. No release
run has been made of the sizing ECO, of the fifth to seventh passes or of
the clock-edit ECO.

The hand-off views (`make handoff`: GDS, abstract LEF, both netlists, the
sign-off SPEF of each corner, and stand-alone SDC and a timing model for
each mode and corner) are built from the final database and the sign-off
parasitics of the same layout. Those of run `route_band`, seventh pass
with the clock-edit ECO (`make handoff` at commit 563df1a on that
layout's database and sign-off extraction), fill
the integration notes, the hold report and the port latency table in
`doc/`, each marked as not signed off, and `make handoff-check` reads them
back into OpenSTA with the sign-off's worst slack at ss and ff.

## Tools

The sign-off tool is the `signoff` command installed on the build machine
(version 1.6d); the project configures it in `signoff/pelite_bpc.toml` and
needs it to run its checks. Only a `signoff run` that ends in SIGNOFF PASS
is a sign-off. The flow needs OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout, Magic and Netgen, and the
sky130A PDK with its SRAM macros (`$PDK_ROOT`). `make check-proofs` needs
SymbiYosys (`sby`) with abc and z3.

## Building and testing

The test command, which CI runs through `.ci/run`:

```
bash .ci/run
```

It runs the model's unit tests, then `signoff run signoff/pelite_bpc.toml
--only lock,design,bench,coverage,mutants` on 6 cores beside the flow
through placement (`make place`, 8 threads) and the floorplan and scan
check (`make check-floorplan`), and last the early sign-off on the placed
database (`make early`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final` (fill, reports and GDS), `make
handoff` (GDS, abstract LEF, both netlists, the sign-off SPEF of each
corner, and stand-alone SDC and a timing model for each mode and corner in
`build/handoff/`, with the pin positions, the hold report and the port
latency table), `make hold-report` (hold by mode and corner, hold buffers,
hold between the trees in shift mode and at the SRAMs), `make port-latency`
(clock latency at every data port, insertion delay and skew), `make
handoff-check` (the hand-off views read back into OpenSTA at ss and ff) and
`make signoff`
(the whole flow to GDS, the `signoff` run, and the own checks
`check-scan`, `check-fourstate`, `check-clock`, `check-floorplan` and
`check-proofs` on the final database). The hand-off and its reports take the final database
and the sign-off parasitics of the same layout; `FINAL_ODB`, `PARASITICS`
and `RUN_NAME` point them at another run. A stage reruns when the content
of its inputs changes.
`build/` holds every result and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface notes, integration notes, design review table |
| `rtl/` | Verilog, one module per file, top `pelite_bpc` |
| `tb/` | self-checking testbench (Verilator) |
| `model/` | reference model, decoder, vector generator, credit model |
| `tests/` | vectors written by the model, four-state testbench |
| `constraints/` | SDC for the modes func and shift, and the flow's SDC |
| `flow/` | ORFS configuration by stage and the project's Tcl hooks |
| `scripts/` | own checks: floorplan, utilization, scan shift, four-state, clock targets; hold report, port latency, hand-off check; repeater detours |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
