Runs
====

One row per run that reached a stage and decided something. Slack is the
slow corner (ss, 1.60 V, 100 C) in functional mode, with 5% derates, the
SRAM's late derate (1.10, and 2.2 at ss from commit 1e7de53 on) and the
uncertainties, on ideal clocks before the clock tree.
"Area" is the standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS clk_smp / clk_lnk (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - synth_lanes4
     - working copy before 2abaf50
     - synthesis
     - 41,492
     -
     -
     -
     -
     -
     - 2,588,332 with the banks
   * - synth_lanes3
     - 7d0b7c9
     - synthesis
     - 38,656
     -
     -
     -
     -
     -
     - 291,689
   * - place_lanes3
     - 7d0b7c9
     - placement
     - 44,673
     - +0.465 / +0.411
     - 0
     - not run
     - not run
     - not run
     - 411,727

   * - place_allowance
     - 7d0b7c9 with the die allowance
     - power grid (PDN-0179)
     - 38,656
     -
     -
     -
     -
     -
     -
   * - cts_trial
     - this commit
     - global route (overflow 106,416)
     - 44,673 placed
     - -3.45 (setup at global route)
     -
     - -0.87 at global route, +0.018 after the tree (ff)
     - 106,416
     - not run
     - 411,727 placed

   * - place_spine
     - 9c247f4
     - global route (overflow)
     - 45,231 placed
     - +0.207 (worst of both clocks)
     - 0
     - +0.080 at placement
     - 51,121 at placement, 75,374 after the trial tree
     - not run
     - 416,089
   * - place_corner
     - 9c247f4 with the corner-bank floorplan
     - global route at placement
     - 45,102 placed
     - +0.286 (worst of both clocks)
     -
     - not run
     - 49,899 at placement
     - not run
     - 411,640
   * - place_fence
     - the same with the coder fenced
     - global route at placement (stopped)
     - 49,063 placed
     - -11.57 before repair
     -
     - not run
     - over 50,000, stopped
     - not run
     - 457,774

   * - route_spine
     - a9f7e81 (flow), 8075f04 (sign-off)
     - GDS and a full sign-off run (SIGNOFF FAIL)
     - 45,231 placed, 153 hold buffers added
     - -5.931 (func, ss; tt +1.569)
     - -1,862 (func, ss)
     - -0.306 / -0.269 / -0.192 in both modes (ss / tt / ff), clean-checkout rebuild
     - 71,657
     - 22 of 25 rules fail (m1.2 36,649); router's check 70,436 shorts
     - 425,880

   * - place_slice1 to place_slice5
     - 9c247f4 with sample-slice fences
     - global route at placement
     - 44,288 to 48,930 placed
     - -3.78 to -15.12 before repair
     -
     - not run
     - 122,254 to 280,731
     - not run
     -

   * - place_band
     - 090a890
     - placement, global route probe
     - 44,924 placed
     - 0 failing endpoints (ideal clocks)
     - 0
     - not run
     - 110 (probe at placement, 10 passes)
     - not run
     - 419,001

   * - cts_band (trees A to D)
     - 090a890 to 9244710
     - clock tree
     -
     -
     -
     - 25 to 237 hold buffers
     -
     - not run
     -

   * - route_band, fourth pass
     - 606cb8e through global routing, cbc8432 for detailed routing,
       3342a26 for the ECO and GDS
     - tree, global route with repair, detailed route and antenna rounds
       (the first attempt stopped on DRT-0206); the timing ECO (after stops
       on DRT-0509, DRT-1010, DRT-0352 and ORD-2008), GDS and a full
       sign-off (SIGNOFF FAIL: setup, electrical, clocks)
     - 252 taps added; 1,476 diodes after global routing; utilization
       51.6% on the final layout
     - -2.990 before global-route repair, -0.108 after; -4.757 before the
       ECO, -6.692 signed off (func, ss)
     - -634.5 signed off (func, ss)
     - +0.103 / +0.001 / +0.017 (ss / tt / ff) signed off, both modes
     - 363 (3D, 50 passes); 54 cells of one track in the congestion report
     - router 0 after pass 23, after each of two antenna rounds (111 nets,
       171 diodes) and after the ECO (38 diodes); sign-off routing, DRC and
       LVS pass
     -

   * - route_band, seventh pass, clock-edit ECO
     - 40f5da5 through detailed routing; ECO of 475ef48; scratch checkout
     - the clock-edit ECO (6 registers moved to a nearer tap leaf with 13
       diodes, 5 SRAM delay stages removed, sizing, 1 leaf delay stage, 31
       hold buffers), GDS and a full sign-off (slack and clocks met; open:
       electrical, record)
     - utilization 50.4%
     - +0.054 signed off (func, ss); +2.220 at tt, +3.130 at ff
     - 0 signed off
     - +0.212 / +0.051 / +0.002 func, +0.212 / +0.041 / +0.002 shift (ss /
       tt / ff) signed off
     - as the seventh pass
     - router 0 after pass 9 and one antenna round; sign-off routing, DRC
       and LVS pass
     - 432,147 (sign-off cell area)

   * - route_band, seventh pass, ECO variants
     - 40f5da5 through detailed routing; scratch ECO scripts, not kept
     - the committed sizing ECO (signed off: -0.081 ns on 7 endpoints,
       hold met, SIGNOFF OPEN); slew repair by repair_design (reroute
       stopped at 243 shorts over two banks after 64 passes); the same
       with clock stages (stopped at 614); clock stages and sizing (-0.77
       ns setup, -2.28 ns hold at its closing extraction); clock stages,
       slew repair on the nets over a limit and sizing (-6.41 / -3.80 ns);
       the first try of the clock-edit ECO, commit 514ba87 (signed off:
       -0.080 ns on 1 endpoint, hold met, clock slew 315.1 ps on 5 pins);
       the clock-edit ECO with its diodes destroyed and a leaf delay stage
       (stopped by a segmentation fault in its antenna repair)
     -
     - -0.081 signed off (sizing ECO)
     - -0.170 signed off (sizing ECO)
     - met in both modes at every corner (sizing ECO)
     -
     - router 0 on every variant that reached its antenna rounds
     - 432,081 (sizing ECO, sign-off cell area)

   * - route_band, seventh pass, slew ECO variants
     - 40f5da5 through detailed routing; the ECO of 475ef48 with the steps
       of ``flow/slew_repair.tcl`` and ``flow/eco_guides.tcl`` in scratch
       checkouts
     - the first slew ECO (sizing, read buffers moved to their pins,
       buffers beside drivers; signed off: SIGNOFF FAIL, setup -3.103 ns,
       716 slew pins at ss); with repeaters and clock stages (reroute
       stopped at 84 violations after 59 passes); the same with the
       global route's guides (signed off: SIGNOFF FAIL, setup -0.299 ns,
       slew 33 / 4 / 0 pins, capacitance met); with those guides on
       detoured nets only (stopped at 26 violations after 59 passes);
       the old guides without the clock repeaters (signed off: SIGNOFF
       FAIL, failed slack only: setup -0.041 ns, hold -0.057 ns; slew 45 /
       4 / 0 pins, capacitance met)
     - 1,878 to 2,149 nets rerouted; 53 to 133 hold buffers
     - -3.103, -0.299 and -0.041 signed off (func, ss)
     - -37.49, -0.436 and -0.041 signed off (func, ss)
     - worst -0.237, -0.089 and -0.057 (tt) signed off
     - as the seventh pass
     - router 0 on the three variants that finished, after their antenna
       rounds; sign-off routing, DRC and LVS pass
     - 434,553, 436,885 and 435,933 (sign-off cell area)

   * - route_band, seventh pass, ECO rounds
     - 40f5da5 through detailed routing; the ECO of 5c8b695 (four rounds),
       built in scratch checkouts at 8 threads and signed off again in the
       checkout
     - rounds 2 to 4 on the fifth slew ECO variant (round 2 with clock
       stages on the ``clk_smp`` root-to-gate and trunk nets and the banks'
       bus pins, round 3 with leaf delay stages, round 4 with a repeater
       on the last long net and the banks' tie cells at their pins); GDS
       and a full sign-off; also a round 2 without clock stages (signed
       off: SIGNOFF FAIL, setup -0.064 ns, slew 27 / 1 / 0 pins) and
       rounds 2 and 3 alone (SIGNOFF OPEN, slew 8 / 0 / 0 pins)
     - 984, 78 and 51 nets rerouted; 432, 25 and 1 hold buffers; 733 hold
       buffers in all (1.66% of cell area)
     - +0.172 signed off (func, ss); +2.398 at tt, +3.284 at ff
     - 0 signed off
     - +0.283 / +0.117 / +0.070 func, +0.283 / +0.117 / +0.059 shift (ss /
       tt / ff) signed off
     - as the seventh pass
     - router 0 after each round's reroute and antenna rounds; sign-off
       routing, DRC and LVS pass
     - 441,109 (sign-off cell area)

   * - route_band, seventh pass
     - 40f5da5 (hotspot blockage at 80%, 10 congestion passes)
     - global route with repair and diodes; detailed route at 0 after
       pass 28 and three antenna rounds, 1 net left over the antenna
       ratio, repaired by the ECO's antenna round
     - 2,098 diodes after global routing; 65 repair buffers, 34 hold
       buffers
     - -0.01 at global route after repair (flow estimate)
     - -0.01 at global route
     - 0 hold endpoints at global route
     - 212 (3D, 10 passes), 3 outside the south banks' edges
     - router 0 after pass 28 and after three antenna rounds (126 nets,
       180 diodes)
     -

   * - route_band, sixth pass
     - 7404d81 (hotspot blockage at 50%, 50 congestion passes); ECO of
       1129bb3; scratch checkout
     - placement, tree, global route, detailed route and three antenna
       rounds, the sizing ECO, GDS and a full sign-off (SIGNOFF OPEN:
       slack, clocks, electrical, record)
     - 48,759 placed; 2,501 diodes after global routing, 298 after
       detailed routing; utilization 51.1%
     - +0.13 after the tree, -1.08 at global route (flow estimates);
       -1.12 before the ECO, -0.236 signed off (func, ss); +2.047 at tt,
       +2.991 at ff
     - -1.176 signed off (func, ss)
     - +0.246 / +0.061 / +0.027 func; +0.176 / +0.034 / -0.006 shift (ss /
       tt / ff) signed off
     - 200 (3D, 50 passes), all on the south banks' edges
     - router 0 after pass 27, after each antenna round and after the
       ECO's reroute; sign-off routing, DRC and LVS pass
     - 438,130 (sign-off cell area)

   * - route_band, hotspot tries
     - working copies after c131a1f, not kept
     - global route only: the hotspot's met3 and met4 cut by 10%
       (stopped before its repair); routability-driven placement through
       global route (stopped before its repair); the 80% blockage with 50
       passes through global route (detailed route stopped after pass 0)
     -
     - -0.39 after the tree (routability-driven); -0.28 at global route
       (80%, 50 passes)
     - -3.01 at global route (80%, 50 passes)
     -
     - 336 (region cut), 899 (routability-driven), 164 (80%, 50 passes)
     -
     -

   * - route_band, fifth pass
     - c131a1f (met3 and met4 adjustment 0) from the fourth pass's tree
     - global route with repair (a first try with a 30% antenna margin
       kept out); detailed route stopped at 64 violations after pass 26
       (4 h 30 min), all in one region of the band's south half
     - 1,657 diodes after global routing (3,373 at 30%)
     - -1.33 at global route after repair (-2.99 with the 30% margin)
     - -11.60 at global route
     - 0 hold endpoints at global route
     - 99 (3D, 50 passes)
     - router 64 after pass 26, stopped; no antenna round
     -

   * - route_band, fourth pass, sizing ECO
     - the fourth pass's routed database; ECO of 1129bb3, fill, GDS and
       sign-off in a scratch checkout; hand-off at 39a9769
     - timing ECO by sizing, GDS, full sign-off (SIGNOFF OPEN: slack,
       clocks, electrical, record)
     - 48,130 placed; utilization 51.4%
     - -0.526 signed off (func, ss); +1.691 at tt, +2.695 at ff
     - -9.801 signed off (func, ss)
     - +0.172 / +0.039 / +0.012 (ss / tt / ff) signed off, both modes
     - 363 (3D, the fourth pass's global route)
     - router 0 after the ECO's reroute; sign-off routing, DRC and LVS pass
     - 440,912 (sign-off cell area)

   * - release_1_0, release 1.0
     - clean clone, flow of 0120b9f, sign-off configuration of 0115dc7
     - ``make signoff`` through GDS (3 h 33 min), sign-off (SIGNOFF PASS,
       29 passed) and own checks (clock targets fail, utilization open)
     - as route_band, seventh pass, ECO rounds, to the second ECO round;
       a few wires differ after it
     - +0.172 signed off (func, ss)
     - 0 signed off
     - +0.283 / +0.117 / +0.070 func, +0.059 shift at ff, signed off
     - 212 (3D)
     - router 0 after each ECO round; sign-off routing, DRC and LVS pass
     - 441,109 (sign-off cell area)

   * - gate_area (SRAM inputs at 0.06 um2 of antenna gate area)
     - d1aa3e1 (RTL 3be7d31), from an empty build folder
     - final layout, rebuilt from an empty build folder at 8b6775f with the same figures at every stage (detailed route 1 h 33 min, antenna step 1 h 24 min, ECO 2 h 20 min on the second machine); sign-off FAIL: antenna (11 nets to the turned banks' met4 din0 pins, behind their pin escapes) and electrical (4 slew pins at ss, 0.786 ns against 0.75); own checks pass but for clk_smp insertion at ss (3.530 ns)
     - 50,054 placed (sign-off)
     - +0.105 signed off (func, ss); +2.511 at tt, +3.314 at ff
     - 0 signed off
     - +0.443 / +0.169 / +0.083 func, +0.083 shift at ff, signed off
     - 86 (3D)
     - router 0 after each step; sign-off routing, DRC and LVS pass; 11 nets over the antenna ratio after the pin escapes join
     - 453,205 (sign-off cell area)

   * - tap_leaf (clk0 leaves on their own first-level drivers, blockage from x 800 um)
     - 9e9d257 (RTL 3be7d31) to the detailed route; antenna step and two
       ECO rounds at 5eabf71, whose sign-off at f2fe3ac was OPEN (clocks,
       electrical); last ECO stage and final layout at 6e73010; sign-off
       and hand-off at 10f3315
     - detailed route (0 violations after 29 iterations, 1 h 28 min at 12
       threads), antenna step (4 rounds, 243 diodes, 1 h 38 min), two ECO
       rounds (1,939 and 152 nets rerouted), last ECO stage (42 tie cells
       to their pins, 6 gate copies added, 70 nets rerouted), GDS, full
       sign-off (SIGNOFF PASS, 29 passed), own checks and hand-off
     - 49,358 placed; utilization 47.1% placed, 52.6% final
     - +0.069 signed off (func, ss); +2.511 at tt, +3.323 at ff; SRAM
       read path +0.071 (est.)
     - 0 signed off
     - +0.450 / +0.173 / +0.080 (ss / tt / ff) signed off, func
     - 86 (3D)
     - router 0 after each ECO step; sign-off routing, DRC and LVS pass
     - 451,282 (sign-off cell area)

   * - reset_edge (reset on a clock edge, SRAM at 2.2 x typical at ss)
     - 1e7de53 (RTL 3be7d31)
     - detailed route, 46 violations after 39 iterations when the session
       stopped it
     - 47.0% utilization placed
     - -0.10 after global routing (flow estimate); SRAM read path -0.099
       (est.)
     - -0.78
     - repaired at global routing (4 buffers)
     - 92 (3D)
     - router 46 after iteration 38, not finished
     -

   * - balanced_tree, t6 (balanced clk_smp tree, NAND-pair root)
     - ff16575 (RTL c0b293c)
     - detailed route and two antenna rounds (0 violations, 0 nets over
       the antenna ratio); ECO running at this record
     - 48,598 without taps after the global route's repair
     - -0.16 after global routing (flow estimate)
     - -1.30
     - repaired at global routing (2 buffers)
     - 105 (3D)
     - router 0 after each antenna round
     - 448,623 without taps

   * - cts_band, tree-stage trials V1 to V7
     - 71f3fc5 and 5a55725 (switches of ``flow/cts.mk``), on the seventh
       pass's placement
     - tree (seven trials); global route of V6
     - V6: 48,078 without taps after the global route's repair (47,853
       on the seventh pass)
     - V6: -0.125 after global routing (``exponent[3]``)
     - -0.1
     - -0.019 (hold TNS -0.019)
     - 196 (3D), 212 on the seventh pass
     - not run; ``clk_smp`` 3.068 to 4.225 ns at ss on the guides, not
       routed further
     - V6: 435,728 without taps (431,296 on the seventh pass)

   * - release_1_0, fourth pass
     - clean clone, flow inputs of 3342a26, sign-off configuration of
       d9e7e6e
     - ``make signoff`` through GDS, sign-off and own checks, 3 h 50 min
       to the sign-off (SIGNOFF OPEN: slack, clocks, electrical, record)
     - as route_band, fourth pass, to the last digit
     - -6.692 signed off (func, ss)
     - -634.5 signed off (func, ss)
     - +0.103 / +0.001 / +0.017 (ss / tt / ff) signed off
     - 363 (3D)
     - sign-off routing, DRC and LVS pass
     -

   * - route_band, third pass
     - e659052 to the tree, 7b94199 from global routing (release run);
       escapes added back by e61b944's procedure for the sign-off
     - detailed route and antenna rounds (0 violations), ECO stopped
       (GRT-0029); GDS and a full sign-off of the route before the ECO
       (SIGNOFF FAIL)
     - 1,561 diodes; utilization 49.9%
     - -1.828 before global-route repair, -0.168 after; -1.221 signed off
       (func, ss)
     - -271 signed off (func, ss)
     - -0.381 / -0.276 / -0.173 (ss / tt / ff) signed off
     - 92 (3D, 50 passes)
     - router 0; sign-off 2 opens, 1 met3 short
     -

   * - route_band, second pass
     - 4af7d1e
     - global route with repair; detailed route running at landing
     - 46.8% utilization placed
     - -2.537 before repair, -0.061 after (4 endpoints)
     - -0.1 after
     - one endpoint at -0.232 after repair
     - 49 cells of one track (3D overflow 141)
     - 176 violations after pass 42 of the detailed route, which was still running at this landing
     - 399,592 placed

   * - route_band, first global route
     - 9244710
     - global route with repair
     - 45,803 after repair
     - -1.438 before repair, -1.249 after (17 endpoints)
     - -388.2 before, -5.2 after
     - 579 endpoints before repair
     - 59 cells of one track (3D overflow 390)
     - not run
     -

The run records are synthesis_lanes (the lane count), place_lanes3 (the first placed run on the spine
floorplan), place_allowance (the die sized for placement growth, stopped at
the power grid), cts_trial (the first clock tree and global route),
place_spine (the die sized for placement growth and why the spine
overflows), place_corner (the corner-bank floorplan, with and without a
coder fence, rejected), route_spine (the first full pass to GDS and
sign-off), place_slices (placement by sample slices, rejected), place_band
(the band floorplan and its cut table), cts_band (the clock trees on the
band, with the tree-stage trials), route_band (global and detailed routing
on the band, the ECO rounds and the sign-off of the best layout),
release_1_0 (the release runs), balanced_tree (the balanced clk_smp
tree and its route), reset_edge (the reset on a clock edge and the SRAM
read path at ss), tap_leaf (the clk0 leaves' own drivers, the router's hotspot, the ECO
rounds and the last ECO stage, and the signed-off layout) and placement_buffers (the buffers that
placement adds, by the nets they drive). The History of the band layout
keeps how the best layout and release 1.0 were built, every figure that
each target has reached, and the closed and open items with their causes.

``signoff.csv`` is written by ``signoff run --record`` (``make signoff
SIGNOFF_FLAGS=--record``) and holds the main figures of the sign-off run of
``tap_leaf`` after its last ECO stage (``SIGNOFF PASS``, commit 10f3315),
against which later runs are compared. Before it held those of
``route_band``, seventh pass, ECO rounds (release 1.0's layout), and
before that those of ``route_spine``.
