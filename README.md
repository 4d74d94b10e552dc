# Pelite-BPC

Pelite-BPC is the bit-plane block compressor of a phased-array ultrasonic
acquisition chip. It takes eight channels of averaged 16-bit samples on a
128-bit AXI4-Stream at 80 MHz (`clk_smp`), turns each channel's record into
blocks of 64 samples through a corner-turn buffer of eight SRAM banks, codes
every block as its exponent and its significant bit planes, and sends the
coded frames on a 64-bit AXI4-Stream at 100 MHz (`clk_lnk`). It is one flat
hardened level, `pelite_bpc`, in sky130 (`sky130_fd_sc_hd`) with eight
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, full scan and clock gating.

![Routed band layout, run route_band (third pass)](runs/route_band_final.png)

The picture is the GDS of the band layout (run `route_band`, third pass):
three upright banks in the north row and three turned half a turn in the
south row face a central band of logic, with NW and SE turned at the
northwest and southeast corners. It shows the metal layers and the banks'
outlines, drawn by `make picture`.

**Status: not signed off. Release 1.0 is not made.** The band layout
routes: detailed routing ends at zero violations after its antenna rounds.
The last complete sign-off (run `route_band`, third pass, at commit
e61b944) fails on timing, electrical rules, the clock slew and port skew,
two open nets and one short at the northwest bank, a supply-connection open
and a scan-chain crossing, and the own floorplan check fails on
utilization (49.9% against 46 +/- 2%). That layout is the route stage's
database before the timing ECO, with the turned banks' pin escapes added
back by a script, not the output of one `make` run. The fourth pass of
`route_band` carries one fix for each of those faults. Its detailed route
and antenna rounds end at zero violations, and its timing ECO repairs setup
to -0.057 ns (2 endpoints) and hold to +0.031 ns before rerouting, but the
ECO's router call has not yet run through (DRT-0509, then DRT-1010, each
fixed; the third attempt was running at this landing), so it has no GDS or
sign-off yet.
The figures below are the third pass's unless the run column says
otherwise. `signoff/pending` lists every open sign-off item with its
figure. Figures name their run; the run table (`runs/README.rst`) gives
each run's commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Outline | die area <= 3.50 mm2, width/height 1.98 to 2.02 | 2639.94 x 1319.20 um, 3.483 mm2, 2.001:1 | place_band |
| Utilization outside macros and halos | 46% | 49.9% on the final layout (42.8% without the buffers added in placement); missed | route_band, third pass |
| Nets across any north-south cut | under about 70% of the band's tracks | 57% at most (976 nets at x = 1,000 um) | place_band |
| Global route | no overflow | 3D overflow 92 after 50 passes, at most 4 tracks over in a cell (missed); the detailed route is the test | route_band, third pass |
| Detailed route | no violations | 0 after pass 17, and 0 after each antenna round | route_band, third pass (release run's route stage) |
| Antennas | no violation | 0 nets over the ratio (1,408 diodes after global routing, 153 after detailed routing); sign-off antenna check passes | route_band, third pass |
| Sign-off routing, LVS, DRC | clean | 2 nets open and 1 met3 short at the northwest bank's escapes; VDD in 5 pieces | route_band, third pass |
| Setup, func, ss | slack >= 0 | -1.221 ns, 714 endpoints (before the ECO, which stopped) | route_band, third pass |
| Hold, both modes, ss / tt / ff | slack >= 0 | -0.381 / -0.276 / -0.173 ns (scan paths into the block buffer) | route_band, third pass |
| Slew, capacitance | clean | 802 slew and 27 capacitance pins over at ss; SRAM dout0 load up to 32.95 fF at ff (27.56) | route_band, third pass |
| Clock slew at the registers, tt | <= 150 ps | up to 855.7 ps, 5,503 of 6,850 clock pins over | route_band, third pass |
| Insertion delay, clk_smp | <= 3.5 ns | final layout: 3.380 to 6.180 ns at ss, 1.898 to 3.572 at tt, 1.258 to 2.304 at ff (missed; latest sink bank5.data[8] in every corner); tree script's estimate after the tree 3.514 ns at ss | route_band, third pass |
| Insertion delay, clk_lnk | <= 3.0 ns | 1.704 / 0.963 / 0.639 ns at ss / tt / ff | route_band, third pass |
| Skew within each domain | <= 0.6 ns | clk_smp 2.800 / 1.674 / 1.046 ns (missed, the same late leaf), clk_lnk 0.124 / 0.078 / 0.051 ns | route_band, third pass |
| Shift mode, from scan_clk, ss | reported on its own | clk_smp 3.673 to 6.473 ns, clk_lnk 2.141 to 2.265 ns; hold between the trees: clk_smp to clk_lnk +2.098 ns, clk_lnk to clk_smp +1.021 ns | route_band, third pass |
| Hold buffers | < 8% of cell area | 627 cells, 6,276 um2, 1.47% | route_band, third pass |
| SRAM input hold | reported, estimate | +0.126 ns (S1) to +2.352 ns (S2) at ss (est., typical view) | route_band, third pass |
| Static IR drop | <= 3% per rail, 6 mW per SRAM | sign-off ir check passes (est.) | route_band, third pass |
| Power, workload at tt | reported | sign-off power check passes; figures in the sign-off report | route_band, third pass |
| Sustained worst-case input | 0 stall cycles over >= 512 blocks | 0 over 768 blocks | bench, test=workload |
| Last SRAM read to first FIFO word | <= 10 cycles | RTL assertion, holds in every bench run | bench |
| Cells | near 34,000 (limit 68,000) | 38,656 at LANES = 3 | synth_lanes3 |
| Coverage | 90% of lines and branches | 100% of lines (579) and branches (299) | bench and coverage check, commit e0fb1a5 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 and 20 of 20; both survivors shown unable to change an output | mutants check, commit e0fb1a5 |
| Bench on the synthesized and final netlists | passes | passes (gatesim, 24 items) | route_band, third pass |
| Scan shift through every chain | passes | passed, 8 chains of 834 to 991 flops, 1,247 shift cycles at 40 ns, on the final netlist | route_band, third pass |
| Proof that the zero-fill flag needs no reset (mutant M1) | passes | PASS, abc pdr in about 6 minutes | make check-proofs, commit e0fb1a5 |
| Proof that the packer's first-step room test never decides outside a flush (mutant M2) | passes | PASS, abc pdr in 15 to 18 minutes | make check-proofs, commit 09c4024 |
| Four-state run after reset | no unknown control output | passed | check-fourstate on the RTL, beside route_band's checks |

## What is closed and what is open

Closed:

- The specification, interface and integration notes and the design review
  table (`doc/`), the reference model and its vectors, the RTL at three
  lanes, frozen at commit 0781f91 (specification, section RTL freeze), and
  the testbench with its twelve runs, all passing on the RTL.
- Design review L1 (routing capacity): the band floorplan needs at most 57%
  of the horizontal tracks at any cut (run `place_band`), and its detailed
  route ends at zero violations (run `route_band`, third pass), so the RTL
  stays at its freeze.
- Review findings F1 to F5 of the floorplan change, each with its check
  (design review table).
- The turned banks' data pins: the router could not leave their met4 pins,
  which lie across met4's direction, without about 180 faults that did not
  move. Each pin now gets an escape (met4 to 0.5 um beyond the edge, a via
  to met3 on a track), routed as a block pin while the router runs
  (`flow/pin_escape.tcl`, run route_band).
- Antennas: diodes after global routing (644 nets to 5) and two rounds
  after detailed routing leave no net over the ratio; the sign-off antenna
  check passes.
- Mutants: 28 of 30 over all modules and 20 of 20 in control logic. The
  credit run catches the read credit's off-by-one. The ingest's zero-fill
  flag without reset is proved unable to change an output (`make
  check-proofs`), so that survivor is explained (design review M1). The
  packer's first-step room test stuck at 1 is proved unable to decide
  outside a flush, and a step that it takes in a flush cycle is cleared or
  overwritten before any output sees it (design review M2).
- The SRAM view's antenna figures come from the kit's own macro netlist.
- The hand-off scripts (`make handoff`, `make hold-report`, `make
  port-latency`, `make handoff-check`), run on the band layout of
  route_band (third pass). Its figures fill the integration notes, the
  hold report and the port latency table in `doc/`, marked as not signed
  off.

Open:

- Fixed in the flow and not yet judged by a sign-off (fourth pass, run
  record `route_band`): the ECO's stop on `GRT-0029` (the ECO now sets the
  platform's dont-use list; without it the repair had made a repeater a
  `probe_p_8`, whose output has no shape below met3; the fourth pass's
  incremental route ends normally), the escapes dropped
  or broken across router calls (all 150 nets are now routed to their
  escape pins in every call, and the escapes' wires join the nets once
  after the ECO), the VDD piece and the `nwell.2a` markers (a tap in every
  untapped row piece, no keep-out sliver under 3 um), the chain end on the
  clk_lnk reset synchronizer (the clk_lnk flops now sit inside chain 7),
  and the clock slew and the late `clk_smp` tap (16-sink `clkbuf_16`
  leaves, the SRAM `clk0` pins on branches of their own).
- The fourth pass's ECO: its repair and incremental global route run
  through, and its router call stopped first on DRT-0509 (layer options
  this router refuses) and then on DRT-1010 (diagonal wires left by the
  extraction in the same session); both are fixed in the flow and the
  third attempt has not ended.
- Setup at ss. The ECO's repair reached -0.407 ns on the third pass's
  routed database and -0.057 ns on the fourth pass's (2 endpoints, before
  rerouting); neither could rebuffer (RSZ-0075). The worst paths run
  through repeaters that the repair after global routing placed along
  detoured global routes, up to 921 um outside the box of the pins that
  they join (98 such repeaters over 300 um on the fourth pass's global
  route). Hold, slew and capacitance stay open with the figures above.
- clk_smp insertion at ss: the tree script's estimate on the fourth pass is
  2.978 to 3.776 ns (skew 0.798 ns) against 3.5 ns and 0.6 ns; half of
  the delay is spent before the first repeater, and the trunk to the west
  end costs about 0.6 ns per mm at ss (run record `cts_band`).
- Utilization on the final layout is 49.9% against 46 +/- 2% (the repair
  buffers and 1,561 diodes added after placement).
- Global routing ends with 3D overflow (92 on the third pass, 363 on the
  fourth); detailed routing clears it.
- The hand-off tables and views come from the third pass's layout, which
  is not signed off, and the release run waits for a layout that passes.

## Release 1.0

Release 1.0 has not been made. Two release runs (`make signoff` in a clean
checkout with an empty build folder, run record `route_band`) have been
started. The first built commit e659052 through the clock tree and, with the
checkout moved to commit 7b94199, rebuilt from global routing; it stopped in
the timing ECO stage (`GRT-0029`) and made no GDS. The second, of commit
606cb8e, repeated the working run's tree and global route figure for figure
and was ended in its detailed route once the working run had stopped on an
error (DRT-0206) that it would have met too. `signoff run
signoff/pelite_bpc.toml --release` was not run. The hand-off views and
reports (`make handoff`, which also runs `make hold-report` and `make
port-latency`) are built from a final database and the sign-off's
parasitics of the same layout; the tables in `doc/` come from the third
pass's layout and say that it is not signed off.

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
