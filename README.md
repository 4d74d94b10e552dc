# Pelite-BPC

Pelite-BPC is the bit-plane block compressor of a phased-array ultrasonic
acquisition chip. It takes eight channels of averaged 16-bit samples on a
128-bit AXI4-Stream at 80 MHz (`clk_smp`), turns each channel's record into
blocks of 64 samples through a corner-turn buffer of eight SRAM banks, codes
every block as its exponent and its significant bit planes, and sends the
coded frames on a 64-bit AXI4-Stream at 100 MHz (`clk_lnk`). It is one flat
hardened level, `pelite_bpc`, in sky130 (`sky130_fd_sc_hd`) with eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, full scan and clock gating.

![Routed band layout, run route_band (sixth pass, sizing ECO)](runs/route_band_final.png)

The picture is the GDS of the band layout (run `route_band`, sixth pass
with the sizing ECO):
three upright banks in the north row and three turned half a turn in the
south row face a central band of logic, with NW and SE turned at the
northwest and southeast corners. It shows the metal layers and the banks'
outlines, drawn by `make picture`.

**Status: not signed off. Release 1.0 is not made.** The best layout is
the sixth pass of run `route_band` with the sizing ECO: the flow of commit
7404d81 (a partial placement blockage over the band's routing hotspot)
through detailed routing, the ECO script of commit 1129bb3, fill, GDS and
a full `signoff run` (`SIGNOFF OPEN`: 25 passed; open: slack, clocks,
electrical, record). It passes routing, antennas, DRC, LVS and
parasitics, setup at tt and ff, hold in func mode at every corner and in
shift mode at ss and tt, the `clk_smp` port skew at every corner, the
crossings and every functional check. It misses setup at ss (-0.236 ns on
16 endpoints), hold in shift mode at ff by 0.006 ns on one path from
`scan_in[0]`, slew and capacitance on long nets (1,032 slew pins at ss),
and the clock slew on 22 pins (271.9 ps at tt); the own scripts miss the
`clk_smp` insertion and skew targets at ss and tt (4.509 ns, skew 1.353 ns
at ss) and utilization (51.1%). The cause is still the global route's
detours of long nets and clock nets. The hand-off views (`make handoff`
on that layout at commit b4accff) and the figures in `doc/` come from it;
`make handoff-check` reads them back with the sign-off's worst slack.
`make` at the current commit builds the seventh pass instead: the hotspot
blockage at 80% and global routing stopped after 10 congestion passes,
whose global route ends at -0.01 ns setup at ss (flow estimate) with 3
nets detoured by over 2 mm before the repairs instead of 31; its detailed
route reached zero violations after 28 passes and three antenna rounds
(one net left over the antenna ratio for the ECO's rounds), and its ECO
and sign-off have not been run, so no signed-off layout of the current
commit exists yet.
`signoff/pending` lists every open sign-off item with its figure and cause. Figures name their run; the run table
(`runs/README.rst`) gives each run's commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | die area <= 3.50 mm2, width/height 1.98 to 2.02 | 2639.94 x 1319.20 um, 3.483 mm2, 2.001:1 | place_band |
| Utilization outside macros and halos | 46% | 51.1% on the final layout (44.4% without the buffers added in placement); missed | route_band, sixth pass, sizing ECO |
| Nets across any north-south cut | under about 70% of the band's tracks | 57% at most (976 nets at x = 1,000 um) | place_band |
| Global route | no overflow | 3D overflow 363 after 50 passes, route_band, fourth pass; 99 with all met3 and met4 tracks, fifth pass; 200 with the hotspot blockage, sixth pass; 212 after 10 passes, seventh pass; nearly all on the south banks' data edges; missed, the detailed route is the test | route_band, fourth to seventh pass |
| Detailed route | no violations | 0 after pass 27, 0 after each of three antenna rounds, 0 after the ECO's reroute | route_band, sixth pass, sizing ECO |
| Antennas | no violation | 0 nets over the ratio (2,501 diodes after global routing, 298 after detailed routing, 1 in the ECO); sign-off antenna check passes | route_band, sixth pass, sizing ECO |
| Sign-off routing, LVS, DRC, parasitics | clean | pass: 0 opens, 0 shorts, 0 router violations, KLayout DRC clean | route_band, sixth pass, sizing ECO |
| Setup, func, ss | slack >= 0 | -0.236 ns, 16 endpoints (-1.12 ns before the ECO); +2.047 ns at tt, +2.991 ns at ff; -0.526 ns on the fourth pass with the same ECO | route_band, sixth pass, sizing ECO |
| Hold, both modes, ss / tt / ff | slack >= 0 | func +0.246 / +0.061 / +0.027 ns; shift +0.176 / +0.034 / -0.006 ns (missed at ff on one path from scan_in[0]) | route_band, sixth pass, sizing ECO |
| Slew, capacitance | clean | 1,032 slew and 21 capacitance pins over at ss (worst 2.807 ns at a diode on a long net, and 477.3 fF) | route_band, sixth pass, sizing ECO |
| SRAM dout0 load | <= 27.6 fF | the sign-off's capacitance check at ff lists bank4 dout0[16] at 106.5 fF and bank6 dout0[11] at 29.41 fF (3 pins over in all); on the fourth pass with the sizing ECO a scratch script counted 10 of 256 pins over | route_band, sixth pass, sizing ECO |
| Clock slew at the registers, tt | <= 150 ps | up to 271.9 ps, 22 of 6,851 clock pins over (worst bank5.data[23]) | route_band, sixth pass, sizing ECO |
| Port skew, clk_smp | <= 0.5 ns (sign-off) | 0.124 / 0.092 / 0.061 ns at ss / tt / ff | route_band, sixth pass, sizing ECO |
| Insertion delay, clk_smp | <= 3.5 ns | final layout: 3.156 to 4.509 ns at ss, 1.770 to 2.553 at tt, 1.156 to 1.651 at ff (missed at ss; latest bank5.data[23]) | route_band, sixth pass, sizing ECO |
| Insertion delay, clk_lnk | <= 3.0 ns | 1.720 / 0.971 / 0.644 ns at ss / tt / ff | route_band, sixth pass, sizing ECO |
| Skew within each domain | <= 0.6 ns | clk_smp 1.353 / 0.783 / 0.495 ns (missed at ss and tt), clk_lnk 0.133 / 0.084 / 0.055 ns | route_band, sixth pass, sizing ECO |
| Shift mode, from scan_clk, ss | reported on its own | clk_smp 3.460 to 4.813 ns, clk_lnk 2.150 to 2.283 ns; hold between the trees: clk_smp to clk_lnk +1.866 ns, clk_lnk to clk_smp +0.610 ns | route_band, sixth pass, sizing ECO |
| Hold buffers | < 8% of cell area | 273 cells, 2,733 um2, 0.62% | route_band, sixth pass, sizing ECO |
| SRAM input hold | reported, estimate | +0.490 ns (bank4) to +1.716 ns (bank2) at ss (est., typical view) | route_band, sixth pass, sizing ECO |
| Static IR drop | <= 3% per rail, 6 mW per SRAM | 0.77% (13.9 mV); sign-off ir check passes (est.) | route_band, sixth pass, sizing ECO |
| Power, workload at tt | reported | 108.12 mW; sign-off power check passes | route_band, sixth pass, sizing ECO |
| Sustained worst-case input | 0 stall cycles over >= 512 blocks | 0 over 768 blocks | bench, test=workload |
| Last SRAM read to first FIFO word | <= 10 cycles | RTL assertion, holds in every bench run | bench |
| Cells | near 34,000 (limit 68,000) | 38,656 at LANES = 3 | synth_lanes3 |
| Coverage | 90% of lines and branches | 100% of lines (579) and branches (299) | bench and coverage check, commit e0fb1a5 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20; both survivors shown unable to change an output | mutants check, commit e0fb1a5 |
| Bench on the synthesized and final netlists | passes | passes (gatesim, 24 items) | route_band, sixth pass, sizing ECO |
| Scan shift through every chain | passes | passed, 8 chains of 834 to 991 flops, 1,247 shift cycles at 40 ns, on the final netlist | route_band, sixth pass, sizing ECO |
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
  sizing ECO, sixth pass after it): routing, antennas, DRC, LVS and
  parasitics pass. The turned banks' data pins each get an
  escape (met4 to 0.5 um beyond the edge, a via to met3 on a track), routed
  as a block pin during every router call and joined to its net once after
  the ECO (`flow/pin_escape.tcl`); a tap stands in every untapped row piece
  and no keep-out sliver is under 3 um.
- Hold in func mode at ss, tt and ff, with 273 hold buffers (0.62% of the
  cell area), and the shift-mode hold between the trees (at least +0.063
  ns, clk_lnk to clk_smp at ff; two lockup latches in chain 7). Setup at tt
  and ff, and the `clk_smp` port skew at every corner (sixth pass with the
  sizing ECO). The routing hotspot of the fifth pass, relieved by a partial
  placement blockage during global placement (`flow/place_blockage.tcl`).
- Scan: eight chains, the clk_lnk flops inside chain 7 between two lockup
  latches, no chain ending on a synchronizer's first stage; the crossings
  check passes.
- The timing ECO runs through as a make stage (`flow/eco_extract.tcl`,
  `flow/eco.tcl`): its stops on GRT-0029, DRT-0509, DRT-1010, DRT-0352 and
  ORD-2008 were each traced and fixed (run record `route_band`). It repairs
  setup by sizing and pin swaps only, with every other cell locked, since
  the repeaters of the earlier buffering ECO were judged without wire
  (EST-0027) and then routed around the band.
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
  sixth pass with the sizing ECO, at commit b4accff). Its figures fill the
  integration notes, the hold report and the port latency table in `doc/`,
  marked as not signed off; the integration notes' table of lockup latches
  is still from the fourth pass.

Open:

- Setup at ss (-0.236 ns on the sixth pass with the sizing ECO), slew and
  capacitance, clock slew on 22 pins, and the `clk_smp` insertion and skew
  targets, all from global-route detours in the full band (run record
  `route_band`): on the fourth pass 92 nets ran over 500 um longer than
  their pins' box, the worst 4,607 um for 993 um, and clock repeater nets
  up to 4,354 um for 1,278 um. Most of them are sent out of the band by the
  first global route. The band needs more horizontal tracks or fewer nets
  across it (the clock trunk and the read data first), judged by the
  detour count at global route. The global router's critical-net option
  alone left the route unchanged. Giving the router all met3 and met4
  tracks (layer adjustment 0 instead of 0.05, commit c131a1f) took the
  global route's overflow from 363 to 99, its setup from -2.29 to -1.33 ns
  and the nets detoured by over 2 mm from 26 to 8, but the detailed route
  of that fifth pass did not converge in 4 h 30 min (64 met1 and met2
  violations left in x 1,000 to 1,300 um, y 400 to 700 um). A partial
  placement blockage over that region (sixth pass, commit 7404d81) let the
  detailed route reach zero violations after 27 passes and three antenna
  rounds, and the sizing ECO then took setup at ss to -0.236 ns and the
  `clk_smp` port skew under its limit. Global routing stopped after 10
  congestion passes instead of 50 (seventh pass, commit 40f5da5) ended at
  -0.01 ns, with 3 nets detoured by over 2 mm before the repairs instead
  of 31 (2 and 12 after them); its detailed route reached zero violations
  after 28 passes, and its ECO and sign-off have not been run (run record
  `route_band`, sixth and seventh pass).
  Every pass on this floorplan has missed setup at ss and the `clk_smp`
  targets, so those items stand in `signoff/pending` with their best
  figures.
- Hold in shift mode at ff: -0.006 ns on one path, `scan_in[0]` to the
  scan input of `u_ingest.input_data[59]`, on the sixth pass with the
  sizing ECO. The ECO repairs hold to a 0.03 ns margin on the flow's
  constraints, which time both modes at once with the mode straps free;
  after its reroute the sign-off's shift-mode view at ff, with the straps
  set, reads that path 6 ps short.
- The SRAM `dout0` load (R9): 10 of 256 pins over 27.6 fF at ff on the
  fourth pass with the sizing ECO (scratch script); on the sixth pass the
  sign-off's capacitance check lists two (bank4 `dout0[16]` at 106.5 fF).
- Utilization on the best layout is 51.1% against 46 +/- 2% (the repair
  buffers and diodes added after placement; 44.4% without the buffers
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

Release 1.0 is not signed off, because the best layout misses setup at ss,
hold in shift mode at ff on one path, slew and capacitance, clock slew,
and the `clk_smp` insertion and skew targets (the open items above). A release
run
(`make signoff` in a clean clone with an empty build folder, run record
`release_1_0`) built the flow inputs of commit 3342a26 in 3 hours 50
minutes to its sign-off and repeated the working run's figures to the last
digit: `SIGNOFF OPEN pelite_bpc (not signed off): 25 passed; open: slack,
clocks, electrical, record`. `signoff run signoff/pelite_bpc.toml
--release` was not run. Earlier release runs, of commits 606cb8e and
7b94199, stopped in their routing stages on errors since fixed. No release
run has been made of the sizing ECO or of the fifth to seventh passes.

The hand-off views (`make handoff`: GDS, abstract LEF, both netlists, the
sign-off SPEF of each corner, and stand-alone SDC and a timing model for
each mode and corner) are built from the final database and the sign-off
parasitics of the same layout. Those of run `route_band`, sixth pass with
the sizing ECO (`make handoff FINAL_ODB=... PARASITICS=...` on that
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
