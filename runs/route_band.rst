Routing on the band floorplan
=============================

First global route
------------------

The first global route on the band (flow at commit 9244710 with the
global-route hooks of 49b18de) routed the placement of run place_band
with clock tree D of run cts_band. The stock global route ran 50
congestion passes and left 59 routing cells over capacity by one track
each, against 71,657 overflow on the spine::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            276482        148260           53.62%             1 /  0 /  2
   met2            239667        127439           53.17%             0 /  1 / 18
   met3            210484         98032           46.57%             4 /  0 / 222
   met4            129710         30163           23.25%             0 /  2 / 148
   Total           856343        403894           47.16%             5 /  3 / 390

.. list-table:: Cells over capacity after 50 passes
   :header-rows: 1

   * - Where
     - Cells
     - Capacity and demand
   * - South banks' data edges, y = 441.6 to 448.5 um
     - 31
     - 0 to 2 vertical tracks, one short
   * - Mid-band column, x = 1,100 to 1,150 um, y = 450 to 850 um
     - 27
     - 15 to 21 horizontal tracks, one short
   * - North core edge
     - 1
     - one track short

The band itself routes. What is left sits where the router's cells are cut
by a bank edge, and where the coder's widest pipeline crosses the middle
of the band. The cells along the bank edges cannot be emptied by more
passes, because the router counts almost no vertical track where a bank
covers part of the cell, though the detailed router sees every track there
(run place_band tried the south row 0.94 um higher, which made it worse).
The stock flow stops on any overflow, in the first route and in each
incremental route after a repair, so ``flow/global_route.tcl`` lets those
routes end with what is left. This is a miss against a global route free of
overflow, written down in ``signoff/pending``, and the detailed route is the
test of whether those cells route.

The repair after global routing then ran on the global-route parasitics:

.. list-table:: Repair after global routing, func, ss
   :header-rows: 1

   * - Step
     - Result
   * - repair_design
     - 215 slew and 40 capacitance misses, 296 buffers in 251 nets, 198
       cells resized
   * - repair_timing, setup
     - 945 endpoints at WNS -1.438 ns and TNS -388.2 ns before, 17 at
       -1.249 ns and -5.2 ns after (RSZ-0062), worst at
       ``u_coder.u_sequencer.record_number[15]``
   * - repair_timing, hold
     - 579 endpoints before, the worst a scan path into
       ``u_bank_array.bank1.data[20]`` at -0.441 ns

At placement and after the tree setup was met on estimated wires, so the
global-route parasitics cost about 1.2 ns on the sequencer's record count.
The repairs also had to legalize repeaters that the resizer put over the
banks, up to 700 um from a row. The flow's own legalization stopped on 35
of them (DPL-0036), so the hook gives it the reach of the placement stage.

Second pass
-----------

The second pass (run ``route_band``, commit 49b18de with the changes of
c6907b6 and the two below) placed again with the back clearances open
under soft blockages, which moved the data-edge keep-outs to 35.36 um and
gave 46.8% utilization at placement. Two attempts in it did not work and
were taken out again:

- Twice the width and spacing on the 64 clk_smp trunk nets. The router
  dropped those rules one net at a time to ease the south-edge cells,
  starting its 50 congestion passes again after each (GRT-0273), and had
  dropped four after 18 minutes.
- Antenna repair after global routing. It found 611 nets over the ratio,
  added 118 jumpers and 918 diodes, and its next incremental route had not
  ended after 13 minutes. Antennas are now repaired on the detailed route.

The global route of the second pass left 49 cells one track over
capacity, 35 of them along the south banks' data edges, 10 in the band's
east end and 4 elsewhere (3D overflow 141)::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            276460        147107           53.21%             1 /  1 /  2
   met2            239667        122415           51.08%             0 /  1 / 41
   met3            210484        100456           47.73%             3 /  1 / 53
   met4            129710         32379           24.96%             1 /  4 / 45
   Total           856321        402357           46.99%             5 /  7 / 141

With the SRAM clock buffers left early (c6907b6), the repair after global
routing met setup down to 4 endpoints at -0.061 ns in the block buffer,
against -1.249 ns on 17 in the first pass:

.. list-table:: Repair after global routing, func, ss, second pass
   :header-rows: 1

   * - Step
     - Result
   * - repair_design
     - 276 buffers in 281 nets, 230 cells resized
   * - repair_timing, setup
     - 857 endpoints at -2.537 ns before, 4 at -0.061 ns after (RSZ-0062)
   * - repair_timing, hold
     - one endpoint left at -0.232 ns, a scan path into
       ``u_bank_array.bank5.data[6]`` (RSZ-0064)

Detailed route
--------------

The detailed router started from that global route on 8 threads. It
converged quickly at first and then slowly:

.. list-table:: Detailed-route violations by pass
   :header-rows: 1

   * - Pass
     - Violations
   * - 0
     - 54,121
   * - 1
     - 37,148
   * - 2
     - 35,816
   * - 3
     - 11,514
   * - 4
     - 5,250
   * - 5
     - 3,037
   * - 6
     - 2,099
   * - 10
     - 707
   * - 15
     - 288
   * - 20
     - 212
   * - 25
     - 227
   * - 30
     - 195
   * - 35
     - 192
   * - 40
     - 183
   * - 42
     - 176

The router was stopped by the end of the working period during pass 45, with 176
violations. The reports that it wrote every fifth pass place them, by
region (x below 600 um: the northwest bank's data edge; above 2,000 um: the
southeast bank's data edge; the rest: the band):

.. list-table:: Detailed-route violations by region
   :header-rows: 1

   * - Pass
     - Northwest bank edge
     - Band
     - Southeast bank edge
   * - 5
     - 112
     - 2,843
     - 82
   * - 10
     - 97
     - 532
     - 78
   * - 20
     - 95
     - 37
     - 80
   * - 30
     - 98
     - 14
     - 83
   * - 40
     - 98
     - 6
     - 79

An earlier reading of the pass-10 report put most faults in the band's
middle column; the band in fact converged, and from pass 20 on nearly all
faults sat on the two turned banks' data edges and did not move: met4 spacing
to the macro's obstruction at the northwest bank (90 of 98 at pass 40) and
met4 non-sufficient metal at the southeast bank (70 of 79). A turned bank's
data pins are met4 stubs 1.06 um long and 0.38 um tall on an upright edge,
so a wire leaves them against met4's direction. The routes (read from a
DEF of the reduced copy below) ran met4 upright from a via on a met3 track
to the pin's outer end: centered on the southeast bank's edge, where a met4
track falls, the wire overlapped each pin by 0.15 um; at the northwest bank
the track lay 0.24 um inside the edge, 0.23 um from the obstruction.

Reduced copy
~~~~~~~~~~~~

Both turned banks and the 3,252 cells within about 100 um of their data
edges were cut out of the globally routed layout (2,227 nets), routed
globally again and given eight detailed-route passes on three threads,
once for each placement of the two banks:

.. list-table:: Reduced copy, faults at the data edges after 8 passes
   :header-rows: 1

   * - Bank placement
     - Faults
   * - As placed
     - 106
   * - Data pins centered on met3 tracks
     - 96 and 97 (two runs, moved down or up)
   * - Nearest met4 track outside the edge 0.30, 0.46, 0.60, 0.76 um away
     - 155, 73, 112, 92
   * - Centered on met3 tracks, escapes laid as wires first
     - 0 after pass 4, but the 88 escape nets were left unrouted (below)
   * - Centered on met3 tracks, escapes as block pins while routing
     - 0 after pass 6; a further routing pass over the result found 0, and
       an antenna round (10 diodes, 3 escape nets routed again) ended at 0

The pin escapes (flow/pin_escape.tcl, around every call of the detailed
router, in the route stage and in the ECO stage) give each turned-bank data
pin a met4 wire from its center to 0.5 um beyond the edge, a via to met3
there and 0.5 um of met3 on, where the router takes the net on along the
met3 track. The floorplan moves each turned bank down by less than one met3
pitch so that every data pin is centered on a track (0.03 um for the
northwest bank, 0.27 um for the southeast bank).

Third pass: pin escapes and diodes after global routing
-------------------------------------------------------

The floorplan of commit 2bd793f put the turned banks' data pins on met3
tracks, and placement, the tree and global routing were built again on it.
The global route and its repair (flow at commit 7b94199, the same figures
at 2bd793f):

.. list-table:: Global route and repair, third pass
   :header-rows: 1

   * - Step
     - Result
   * - Global route, 50 congestion passes
     - 3D overflow 92 (met1 1, met2 30, met3 31, met4 30), at most 4 tracks
       over in a cell; 3,637,831 um of wire
   * - Repair after global routing, setup (func, ss)
     - -1.828 ns on 519 endpoints before, -0.168 ns on 9 after
   * - Repair after global routing, hold
     - 463 endpoints, worst -1.034 ns before; worst -0.052 ns against the
       0.05 ns margin after (about -0.002 ns of slack)
   * - Antenna repair, diodes only, 10% margin
     - 644 nets over the ratio, then 55 and 17; 1,408 diodes; 5 nets left
       for the detailed route

The first detailed route of this pass (commit 2bd793f, escapes laid as
wires before routing) reached 0 violations after pass 17 in 65 minutes.
That figure was false: the router leaves alone every net that already has
wires, so the 150 escape nets were never routed, and its own check passed
them. Antenna repair after the route put 890 diodes on 535 nets, took those
nets' wires away, and the router's next pass left 92 turned-bank pins
unreached and stopped on its connectivity check (DRT), so that database was
never written. Commit 7b94199 routes each unwired turned-bank net to a
block pin with the escape's shapes and puts the bank pin and the escape's
wire back after every call of ``detailed_route``.

Detailed route, antenna rounds and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This part of the pass is the release run (``make signoff`` in a clean
checkout with an empty build folder): it built commit e659052 through the
clock tree, and the checkout was then moved to commit 7b94199, whose changes
touch only the global-route and route stages, so that make rebuilt from
global routing on (the stamps follow the content of each stage's inputs).
``NUM_CORES = 8`` throughout.

.. list-table:: Route stage of the release run
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Detailed route, 150 escape nets routed to their block pins
     - 55,629 violations after pass 0, 299 after pass 11, 0 after pass 17
     - 65 minutes
   * - Antenna round 1 (after detailed routing)
     - 95 nets over the ratio, 140 diodes; the reroute began at 7,478
       violations and ended at 0
     - about 40 minutes
   * - Antenna round 2
     - 9 nets, 13 diodes; the reroute began at 1,279 and ended at 0; then
       no net over the ratio
     - about 25 minutes
   * - Timing ECO: extraction and repair (func, flow SDC)
     - setup -1.22 ns before (666 endpoints), -0.407 ns after (89); hold
       -0.38 ns before (183 endpoints), 197 hold buffers; 3,510 nets to
       reroute
     - about 6 minutes
   * - Timing ECO: incremental global route
     - stopped: ``[ERROR GRT-0029] Pin wire20282/X does not have geometries
       below the max routing layer (met4).``
     -

The ECO's stop ended the release run before fill and sign-off, so no
release database exists. The ECO's error names a repeater that the repair
after global routing had put on a long net; its cause was not found.

Even after the route stage every escape was missing: the router writes each
net back without the wires that it did not lay, so the escapes that the
first call had added were dropped by the antenna rounds' calls, and the
sign-off of that layout (below) found the 150 turned-bank data nets open.
Commit e61b944 adds every escape again after each call of the router.

Sign-off of the routed band layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run's route-stage database before its ECO
(``5_2_route_before_eco.odb``) was copied into the working build, every
turned-bank escape was added back with the procedure of commit e61b944
(``pin_escape::swap_out``, run once on the routed database), and fill, the
final report, the GDS, ``signoff run`` (``-j 8``) and the own checks ran on
it. A first sign-off of the same database without the escapes added back
found the 150 turned-bank data nets open and was stopped. The figures below
are those of run route_band's third pass in the run table; the layout is
not the output of one ``make`` run (the escapes were added by a script
outside the stages, and the ECO stage did not run).

.. image:: route_band_final.png
   :width: 100%

The picture shows the metal layers and the banks' outlines of that GDS.

The verdict, from the sign-off's last line::

   SIGNOFF FAIL pelite_bpc (not signed off): 20 passed; failed: crossings,
   antenna, parasitics, record; open: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Sign-off of the band layout, third pass
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, placement, grid,
       equiv, macros, corners, constrained, exceptions, sdc, power,
       gatesim, ir, rtl, mutants, goals
     - pass
   * - antenna
     - no net over the ratio; failed only because its pending row no longer
       matched a fault (the row is removed)
   * - routing
     - 2 nets open and 1 met3 short (bank0 ``data[0]`` and
       ``read_data[2]`` at 437.5, 730.7 um), where an antenna round rerouted
       a net across an escape that the router had dropped
   * - lvs
     - the same short and opens, and VDD in 5 pieces (the smallest with
       ``wire20559/VPB`` at 443.44, 988.72 um, by the northwest bank's ring
       strap)
   * - drc
     - 19 ``nwell.2a`` markers at x = 1,171.39 um, y = 856 to 862 um
   * - parasitics
     - the 2 open nets have partial parasitics
   * - crossings
     - chain 7 ends on ``u_reset_sync_lnk.sync_stage2`` (clk_lnk) next to
       ``scan_out[7]`` (clk_smp): an unlisted crossing
   * - slack
     - setup -1.221 ns at ss (714 endpoints, worst from
       ``bank3.u_sram/dout0[15]`` into the block buffer); hold -0.381 /
       -0.276 / -0.173 ns at ss / tt / ff in both modes, on scan paths from
       the sign-magnitude registers into the block buffer
   * - electrical
     - 802 slew and 27 capacitance pins over at ss (worst
       ``place19088/A`` 4.575 ns); SRAM ``dout0`` load up to 32.95 fF at ff
   * - clocks
     - clock slew up to 855.7 ps at tt (5,503 of 6,850 register clock pins
       over 150 ps); ``scan_clk`` port skew 1.828 ns in shift, from the
       chain end at ``u_reset_sync_lnk.sync_stage2``
   * - record
     - ``runs/signoff.csv`` holds the spine layout's figures

Own checks on the same database: scan shift PASS (1,247 shift cycles at
40 ns through all eight chains), four-state PASS (RTL), floorplan check
FAIL on utilization (49.9% against 46 +/- 2%, 42.8% without the buffers
added in placement; band 439.06 um, chains of 834 to 991 flops), clock
targets FAIL: clk_smp 3.380 to 6.180 ns at ss (skew 2.800 ns), 1.898 to
3.572 ns at tt, 1.258 to 2.304 ns at ff, the latest sink
``u_bank_array.bank5.data[8]`` in every corner (not yet traced); clk_lnk
at most 1.704 ns with 0.124 ns of skew; in shift at ss the hold between
the trees is +2.098 ns (clk_smp to clk_lnk) and +1.021 ns (clk_lnk to
clk_smp); hold buffers 627 cells, 1.47% of the cell area; SRAM input hold
+0.126 to +2.352 ns at ss (est.).

Two faults read from the signed-off layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The late ``clk_smp`` leaf (OpenSTA on ``6_final.odb`` with the sign-off's
ss SPEF, capture clock of ``u_bank_array.bank5.data[8]``)::

   u_clock_mux_smp.u_mux/X          mux2_8     0.642   15 loads, 0.138 pF
   clock_smp_root_1_buffer/X        clkbuf_16  0.626   0.270 pF
   clock_smp_repeater_1_1_buffer/X  clkbuf_16  0.930   0.637 pF
   clock_smp_tap_1_1_0_buffer/X     clkbuf_16  1.652   0.946 pF, slew 1.390 ns
   clock_smp_tap_1_1_0_4_buffer/X   clkbuf_16  1.581   0.457 pF
   bank5.data[8]/CLK                           0.581   slew 1.242 ns
                                               6.222

Tap ``clock_smp_tap_1_1_0`` is the one that also feeds the ``clk0`` leaf
buffers of N2 and S1, and its routed net carries 0.946 pF, where the tree
script's estimate for a tap was about 0.12 pF plus about 0.1 pF for the two
SRAM wires. Hanging the far banks' ``clk0`` buffers on a register tap is
what makes this branch 2.8 ns late; they need a branch of their own.

``wire20559`` (VDD in 5 pieces in LVS) is a ``buf_2`` at x = 442.52 um,
between the northwest bank's data edge (436.78 um) and its met4 ring strap
(443.56 um); its well tie is the smallest of the five VDD pieces. The ECO's
stop names ``wire20282``, a ``buf_6`` at 1,096.64, 718.08 um in the band,
whose cause is not known.

Fourth pass: the causes read from the third pass
------------------------------------------------

The fourth pass (run ``route_band, fourth pass``) rebuilt the flow from the
floorplan at commit 606cb8e with one fix for each fault that the third
pass's sign-off and release run had found:

.. list-table:: Changes of the fourth pass
   :header-rows: 1

   * - Fault in the third pass
     - Cause
     - Change
   * - ``clk_smp`` at 3.380 to 6.180 ns at ss
     - one register tap, its 200 sinks spread over 680 um, also fed the
       ``clk0`` buffers of N2 and S1 (0.946 pF routed)
     - each bank's ``clk0`` on a branch of its own beside the nearest tap,
       fed by that tap's repeater and balanced 0.3 ns ahead of the latest
       tap; taps split where their sinks span more than 400 um
   * - 5,503 of 6,850 register clock pins over 150 ps at tt
     - 28-sink leaves, many trimmed to ``clkbuf_8`` or ``clkbuf_4``
       (0.22 to 0.32 ns edges at tt)
     - leaves of 16 sinks within 120 um, all ``clkbuf_16``, no trim
   * - VDD in five pieces in LVS
     - a repeater in a 10 um row piece between the northwest bank's halo
       and its keep-out, which had no tap
     - a tap in every open row piece that had none (252 taps)
   * - 19 ``nwell.2a`` markers
     - keep-out slivers of 1.38 um between taps and cells, left without
       fill
     - keep-out pieces under 3 um are not drawn
   * - crossings and ``scan_clk`` port skew (1.828 ns)
     - chain 7 ended on the ``clk_lnk`` reset synchronizer, which then
       drove ``scan_out[7]``
     - the ``clk_lnk`` flops sit inside chain 7, between two lockup
       latches
   * - ECO stopped on GRT-0029
     - ``eco.tcl`` did not set the platform's dont-use list, and the repair
       resized ``wire20282`` to ``sky130_fd_sc_hd__probe_p_8`` (output on
       met3 to met5)
     - ``set_dont_use $::env(DONT_USE_CELLS)`` in the ECO

The ECO's cause was found by running the ECO script again on the release
run's routed database (4 threads) with a probe on ``wire20282``: a
``buf_6`` before the repair, a ``probe_p_8`` after it, and both the
incremental and a full global route then stopped on GRT-0029. With the
dont-use list the same repair made it a ``buf_8`` and the incremental
route ended normally. A third copy of that ECO without the incremental
global route around the repair gave the same setup result (-0.407 ns,
no buffer inserted, RSZ-0075 on every attempt to rebuffer), so the ECO
keeps its incremental route.

Tree and global route
~~~~~~~~~~~~~~~~~~~~~

The tree script built 26 taps for 2,327 register sinks and 700
``clkbuf_16``. Its own estimate (placement parasitics, ss) put the taps at
2.558 to 3.395 ns before balancing, and the clock-target script on the
tree's database measured ``clk_smp`` at 2.978 to 3.776 ns at ss (skew
0.798 ns) and 1.717 to 2.177 ns at tt (skew 0.461 ns), ``clk_lnk`` at 1.537
to 1.700 ns at ss. Read with the global route's parasitics (the stage's
guides), 6 of 6,871 register clock pins were over 150 ps at tt (worst
0.178 ns), against 5,503 on the third pass's routed layout.

.. list-table:: Global route and repair, fourth pass
   :header-rows: 1

   * - Step
     - Result
   * - Global route, 50 congestion passes (336 s)
     - 3D overflow 363 (met1 1, met2 47, met3 268, met4 47); in the
       congestion report 54 cells of one track, all on the south banks'
       data edges; 3,668,681 um of wire
   * - Repair after global routing, setup (func, ss)
     - -2.990 ns on 617 endpoints before, -0.108 ns on 10 after
   * - Repair after global routing, hold
     - 362 endpoints before, -0.012 ns after against the 0.05 ns margin
   * - Antenna repair, diodes only, 10% margin
     - 652 nets over the ratio, then 59 and 8; 1,476 diodes

First detailed route and its stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route (flow at commit 606cb8e, 8 threads, sharing the machine
with the release run below for most of its time) went from 54,841
violations after pass 0 to 413 after pass 12 and to 0 after pass 23, in
1 hour 40 minutes. The first antenna round then found 102 nets over the
ratio and put 154 diodes in. The router's next call began at 8,270
violations and stopped at the end of its fourth pass::

   Error: net19089 1 pin not visited #guides = 33
   Error: checkConnectivity break, net net19089
   [ERROR DRT-0206] checkConnectivity error.

``net19089`` is a data net of the northwest bank. Commit e61b944 had added
every escape's wire to its net after each call of the router, so the
antenna round's call read those wires back, and on a net that the round had
changed the router's own route no longer joined the escape in its
connectivity graph. The flow's route script writes no database before its
antenna rounds, so the whole stage was lost. Commit cbc8432 routes all 150
nets to their escape pins in every call and adds the escapes' wires once,
after the ECO's last call of the router. A release run of commit 606cb8e
(``make signoff`` in a clean checkout with an empty build folder), started
beside this one, had repeated the tree and the global route figure for
figure (3D overflow 363, setup -0.108 ns and hold -0.012 ns after repair)
and would have stopped at the same place, so it was ended in its detailed
route.

Detailed route with the escapes kept out of the nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Make then rebuilt the route stage from the same global route (commit
cbc8432, 8 threads). The detailed route repeated the first one pass for
pass, to 0 violations after pass 23, in 1 hour 19 minutes, and the first
antenna round again found 102 nets and put 154 diodes in. This time the
round's call ran through: 8,270 violations after its first pass and 0 after
its last, in 33 minutes. The second round found 9 nets over the ratio and
put 17 diodes in, and its call ended at 0 violations. The route stage wrote
its database after 2 hours 15 minutes.

ECO on the fourth pass's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ECO attempts (8 threads)
   :header-rows: 1

   * - Commit
     - Result
   * - cbc8432
     - repair: setup -4.757 ns on 265 endpoints before (worst into the
       block buffer, with the turned banks' data nets still ending at
       their escapes, so short of the bank pins in the extraction), -0.057
       ns on 2 after; hold -0.032 ns on 32 endpoints, 33 hold buffers,
       +0.031 ns after; 1,582 nets to reroute; the incremental global
       route ended normally (no GRT-0029), and the first router call
       stopped at once: ``[ERROR DRT-0509] -bottom_routing_layer is
       deprecated. Use set_routing_layers command instead.``
   * - 8809a77
     - the same repair, then 54 nets with diagonal wires at the first
       router call, for example ``[ERROR DRT-1010] Unsupported
       non-orthogonal wire begin=(40.83, 1297.78) end=(52.67, 1298.46),
       layer met3 on net net90``

   * - dff3f6d
     - the same repair; the router call went from 14,280 violations after
       its first pass to 0 after its seventeenth (28 min, beside a release
       run's detailed route), and the antenna check then found 21 nets
       over the ratio. The repair put 35 diodes in, and the next router
       call stopped at once: ``[ERROR DRT-0352] Input route guides are
       congested.`` Without ``-allow_congestion``, ``repair_antennas``
       clears the global router's permission to keep congestion, so the
       incremental route of the diodes' nets marked the guides congested
       where the south banks' data edges keep their overflow.
   * - 52c1558 (``repair_antennas -allow_congestion``)
     - the same repair and route to 0 violations; antenna rounds of 21
       nets (35 diodes, rerouted to 0 in 24 min) and 2 nets (3 diodes, to
       0); no net over the ratio after the escapes' wires were added. The
       session then extracted both corners and stopped at its first timing
       report: ``[CRITICAL ORD-2008] unknown master term type``. The
       escapes' block pins, made and removed around each router call, had
       left the session's timing graph with pins that no longer exist.
       The ECO wrote its database only at its end, so the round was lost.

The diagonal wires come from the extraction at the start of the ECO. Read
back from a database written after ``extract_parasitics``, ``net90`` had
become one ordered path whose branch restarts at 52.67, 1,299.65 um right
after an extension point at 40.83, 1,297.78 um, where the route stage had
written separate paths; the router took that join for a wire. Commit
dff3f6d extracts in a session of its own (``flow/eco_extract.tcl``) and the
ECO reads the SPEF files (third row of the table). Commit 52c1558 gives
the antenna repair ``-allow_congestion``, and commit e94b2d1 writes the
ECO's database as soon as its route and antenna rounds are done and reads
the timing after the ECO in an extraction session of its own
(``flow/eco_extract.tcl`` with ``ECO_REPORT=1``).

ECO and sign-off of the fourth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make route`` at commit 3342a26 (8 threads, beside a release run's
detailed route) ran the ECO through in 61 minutes, and ``make final``
wrote the GDS 2 minutes later.

.. list-table:: ECO at commit 3342a26
   :header-rows: 1

   * - Step
     - Result
   * - Timing before the ECO (extracted, escapes not yet joined)
     - setup -4.76 ns (TNS -232.5 ns), hold -0.03 ns
   * - ``repair_design``
     - 244 slew and 34 capacitance violations; 139 cells resized, 23
       buffers in 278 nets
   * - ``repair_timing -setup``
     - 265 endpoints; 189 cells resized, 4 buffers, 17 clones, 26 pin
       swaps; RSZ-0062 (not all repaired), RSZ-0075 on every rebuffer
   * - ``repair_timing -hold``
     - 32 endpoints, 33 hold buffers
   * - Reroute
     - 1,582 nets; router 0 violations after its last pass (30 min); antenna
       rounds of 21 nets (35 diodes, 20 min) and 2 nets (3 diodes); 0 nets
       over the ratio with the escapes joined
   * - Timing after the ECO (extraction session of its own)
     - setup -6.69 ns (TNS -636.1 ns), hold +0.02 ns

The ECO made setup worse. Its worst path (bank3 ``dout0[19]`` into the
block buffer) runs through ``wire21820``, a ``buf_6`` that
``repair_design`` put at 1,682.22, 875.84 um to split a long net whose
loads stand at 710, 680 um. The reroute then took its output net
``net21819`` over 6,340 um of wire for a box of 1,176 um (1.05 pF, 2.2 ns
in the buffer and 5.4 ns at its load). A scratch script (routed wire length
against the box of each net's pins, ``openroad -python``) counts the
detours:

.. list-table:: Nets routed far beyond their pins' box, fourth pass
   :header-rows: 1

   * - Database
     - Nets
     - Over 500 um longer
     - Over 1 mm
     - Over 2 mm
     - Longest detour
   * - route stage, before the ECO
     - 46,842
     - 97
     - 39
     - 15
     - ``net20991``, 5,948 um for 1,095 um
   * - after the ECO
     - 46,919
     - 113
     - 47
     - 21
     - ``net21819``, 6,340 um for 1,176 um

The nets that the ECO rips up are routed again into a band whose
horizontal tracks the rest of the design already holds, so the global
router sends them out through the channels and back clearances, as it did
with the longest nets of the first route. Clock nets detour too: in the
route stage ``clock_smp_repeater_0_0`` runs 4,354 um for a box of 1,278
um, and ``clk_smp`` reaches 5.061 ns at ss on the final layout against the
tree script's 3.776 ns before routing.

.. list-table:: Sign-off, fourth pass (``signoff run``, -j 7, 13 min 22 s; commit 3342a26)
   :header-rows: 1

   * - Check
     - Result
   * - routing, antenna, drc, lvs, parasitics
     - pass (0 opens, 0 shorts, 0 router violations; LVS compared 144,188
       instances and 47,309 nets; 236 KLayout rules clean); each failed
       only on its third-pass pending row, since removed
   * - crossings
     - one stale entry (a chain ending on ``u_framer``) matched nothing;
       removed at commit a9b1d6c, and ``signoff run --only crossings``
       then passed 6 of 6
   * - slack
     - setup -6.692 / -2.346 / -0.043 ns at ss / tt / ff (351 / 65 / 10
       endpoints); hold, recovery, removal, output and shift-mode checks
       pass at every corner (hold +0.103 / +0.001 / +0.017 ns)
   * - electrical
     - 953 / 251 / 130 slew pins and 38 / 17 / 10 capacitance pins over at
       ss / tt / ff, led by the detoured nets; fanout and port buffers pass
   * - clocks
     - ``clk_smp`` port skew 0.826 ns at ss and 0.506 ns at tt (limit
       0.5); clock slew at tt up to 570 ps on 22 of 6,851 pins (5,503 on
       the third pass); ``scan_clk`` and ``clk_lnk`` pass
   * - everything else
     - pass (bench, gatesim, equiv, rtl, mutants, power, ir, grid, sdc,
       constrained, exceptions, corners, goals); record open
   * - Verdict
     - ``SIGNOFF FAIL pelite_bpc (not signed off): 21 passed; failed:
       routing, drc, lvs, parasitics; open: crossings, slack, clocks,
       electrical, record``

The own checks on the final database (``make -k check-scan check-fourstate
check-clock check-floorplan``, 6 min 43 s): scan shift passed through all
eight chains (1,247 cycles at 40 ns; chain 7 is clk_smp, clk_lnk, clk_smp
with 2 lockup latches and ends on ``u_reset_sync_smp.sync_stage2``),
four-state passed, hold buffers 709 cells and 1.61% of the cell area; the
clock targets missed (``clk_smp`` 3.031 to 5.061 ns at ss, skew 2.029 ns)
and the floorplan check missed utilization (51.6%, or 44.4% without the
buffers added in placement). ``make check-proofs`` on the same RTL
(commit cb3ab32, beside the route runs) passed M1 in 6 min 13 s and M2 in
1 h 9 min 48 s, four times its time on a quiet machine.

What sets the remaining setup misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third pass's worst setup path (``bank7`` ``dout0[7]`` into the block
buffer, -1.221 ns at ss before the ECO) spends 2.169 ns in one repeater
stage, ``wire19566`` (a ``buf_12`` at 1,928.78, 448.80 um) driving
0.520 pF to ``wire20787``, which stands at 672.98, 1,302.88 um, at the top
edge of the die, while the next load is in the band at 871.70, 867.68 um.
``scripts/repeater_detours.tcl`` measures, for every buffer added after
synthesis, how far it stands outside the box of the pins that it joins, and
found the same pattern throughout:

.. list-table:: Repeaters outside their pins' box
   :header-rows: 1

   * - Database
     - Repeaters
     - Over 100 um outside
     - Over 300 um outside
     - Farthest
   * - third pass, final layout
     - 9,083
     - 173
     - 97
     - 868.1 um (``wire20714`` at 10.58, 19.04 um)
   * - fourth pass, global route
     - 9,282
     - 167
     - 98
     - 921.1 um (``wire20964`` at 508.76, 1,305.6 um)

``wire20964`` is typical. Its input net joins pins at 871.70, 745.28 and
1,003.72, 748.00 um and its output goes to 1,259.02, 750.72 um, all in the
middle of the band, yet it stands at the top of the channel between NW and
N1. The band is not full where these nets run: cells take 55% to 67% of
the row area in 200 x 100 um windows of the band's middle rows on the
fourth pass's global route. The repair after global routing buffers each
long net along its global route, and the congestion passes had sent these
nets out of the band through the channels and back clearances, where
tracks are free, so the repeaters follow the detour and the detailed route
keeps it. The fix belongs in global routing (fewer detours from the band's
horizontal tracks, or repeaters placed along the nets' direct path before
the repair), and has not been tried.

The fourth pass's ECO shows the same cause from the other side: every net
that it rips up is routed again around a full band (the detour table
above), so an ECO on this global route cannot repair setup, slew or the
clock's late leaves, and a rerouted repair makes them worse. What a next
pass would change, in order: reserve the band's horizontal tracks for
the nets that cross it (the clock trunk and the bank read data first, as
routed pre-routes or with a non-default rule kept through global routing),
judge the detour count above at global route together with the overflow,
and repair after global routing on nets that are not detoured. None of it
is tried here.

One cheap change was judged at global route, on the fourth pass's tree
database in a scratch checkout: ``-critical_nets_percentage 10`` added to
the global router's arguments, which should give the worst-slack nets
preference in the congestion passes. The route came out identical (3D
overflow 363, 3,668,681 um, the same repair counts), so the option had no
effect here. The guides of that route, measured like the table above
(guide length against the pins' box), show the same detoured nets, and 9
of the 10 worst already exist in the tree's database, so most detours come
from the first global route of the full band and not from the repair's
incremental routes. The next pass therefore needs more horizontal tracks
in the band, or fewer nets that cross it.

The band's upper layers hold some of those tracks already: the global
router takes 5% of the met3 and met4 tracks away (layer adjustment 0.05,
``flow/global_route.tcl``), while the detailed router sees them all. A
second scratch run at global route, on the same tree database, set that
adjustment to 0 and changed nothing else:

.. list-table:: Global route with the met3 and met4 adjustment at 0.05 and at 0 (fourth pass's tree)
   :header-rows: 1

   * - Figure
     - 0.05 (fourth pass)
     - 0
   * - met3 / met4 capacity in the report
     - 210,483 / 130,034
     - 235,238 / 153,790
   * - 3D overflow (met2, met3, met4)
     - 363 (47, 268, 47)
     - 99 (42, 44, 12)
   * - Wire length
     - 3,668,681 um
     - 3,559,068 um
   * - Setup endpoints before repair (func, ss)
     - 617
     - 229
   * - Stage report after repair and diodes (func, ss)
     - WNS -2.29 ns, TNS -71.58 ns
     - WNS -1.33 ns, TNS -11.60 ns
   * - Nets whose guides run over 1 mm / 2 mm beyond their box
     - 135 / 26
     - 119 / 8
   * - Diodes after global routing
     - 1,476
     - 1,657

This is the first change for the next pass: it frees about a tenth of
the band's met3 capacity for the nets that the first route sent out, and
takes the worst detours from 26 to 8. It has not been through detailed
routing, where the lost reserve may cost router passes on met3 and met4,
so the flow keeps 0.05 until a full pass has run with 0.

Fifth pass: the met3 and met4 adjustment at 0
---------------------------------------------

The fifth pass (run ``route_band, fifth pass``) starts from the fourth
pass's tree database (``4_cts.odb``, unchanged: the tree, placement and
floorplan stages' inputs are those of commit 606cb8e) and changes the
global route's layer adjustment on met3 and met4 from 0.05 to 0 (commit
c131a1f). ``NUM_CORES = 8``.

A first global route of this pass also raised the antenna repair's ratio
margin after global routing from 10% to 30%, with up to five rounds, to
spare the antenna rounds after detailed routing (25 to 40 minutes each on
the fourth pass). It was judged at global route and kept out:

.. list-table:: Antenna margin after global routing, met3 and met4 at 0
   :header-rows: 1

   * - Figure
     - 10%, three rounds (kept)
     - 30%, five rounds
   * - Nets over the ratio, first round
     - 690
     - 979
   * - Diodes
     - 1,657 (1,410, 185, 62)
     - 3,373 (2,398, 603, 191, 130, 51)
   * - Stage report after repair and diodes (func, ss)
     - WNS -1.33 ns, TNS -11.60 ns
     - WNS -2.99 ns, TNS -18.70 ns
   * - Slew / capacitance pins over (stage report)
     - 198 / 21
     - 606 / 24

At 30% the worst path ends at ``u_coder.u_sequencer.record_floor[3]``
through ``place13147`` (a ``buf_2``), whose two-pin net to one
``o21ai_0`` had taken 25 diodes in the repeated rounds: its guides run
4,325 um for a box of 423 um, 0.65 pF and a 4.89 ns edge. Each round adds
diodes to the nets that a detour has made long, reroutes them, and makes
them longer still.

.. list-table:: Global route and repair, fifth pass (commit c131a1f)
   :header-rows: 1

   * - Step
     - Result
   * - Global route, 50 congestion passes
     - 3D overflow 99 (met1 1, met2 42, met3 44, met4 12); 3,559,068 um of
       wire
   * - Repair after global routing, design
     - 219 slew and 35 capacitance violations; 231 buffers in 251 nets
   * - Repair after global routing, setup (func, ss)
     - 229 endpoints before, -0.013 ns on 2 after (31 buffers removed,
       108 cells resized, 11 buffers)
   * - Repair after global routing, hold
     - 292 endpoints, 289 hold buffers
   * - Antenna repair, diodes only, 10% margin
     - 690 nets over the ratio, then 53 and 16; 1,657 diodes; 4 nets left
       for the detailed route
   * - Stage report (func, ss)
     - WNS -1.33 ns, TNS -11.60 ns; 25 setup endpoints, 0 hold; 198 slew,
       21 capacitance and 0 fanout pins over
   * - Nets whose guides run over 500 um / 1 mm / 2 mm beyond their box
     - 573 / 119 / 8; the longest ``net12672`` (4,287 um for 458 um);
       three ``clk_smp`` gate nets among the worst eight
       (``clock_smp_gate_17_2`` 3,215 um for 747 um)

The figures equal those of the scratch run on the same tree above, to the
last digit.

ECO by sizing, on the fourth pass's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth pass's ECO log shows why its repair made setup worse: after
``read_spef`` the resizer has no estimate for the nets that it creates or
changes (``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``), so ``repair_design`` and the buffering moves of
``repair_timing`` judged their new repeaters' nets without wire, reported
-0.057 ns, and the router then took those nets around the band (the table
above). The ECO was run again on the same routed database
(``5_2_route_before_eco.odb`` of the fourth pass and its extracted SPEF,
scratch checkout of commit e4cea16, 4 threads) with setup repaired by
sizing and pin swaps alone (``-skip_buffering -skip_gate_cloning
-skip_buffer_removal``), no ``repair_design``, hold repaired as before, and
every cell that the repair did not change locked during legalization, so
that no neighbour moves and loses its wires. Fill, the final report, the
GDS and ``signoff run`` (-j 6) followed in the same checkout.

.. list-table:: The fourth pass's routed database, two ECOs
   :header-rows: 1

   * - Figure
     - Buffering ECO (fourth pass, 3342a26)
     - Sizing ECO (commit 1129bb3)
   * - Repair, setup
     - 265 endpoints; 189 resized, 4 buffers, 17 clones, 26 pin swaps;
       repair's own estimate -0.057 ns
     - 345 endpoints; 216 resized, 32 pin swaps; repair's own estimate
       -0.628 ns (8 endpoints)
   * - Repair, hold
     - 33 buffers
     - 32 buffers
   * - Nets rerouted
     - 1,582
     - 381; the router at 0 violations, one antenna round (1 diode)
   * - Time
     - 61 min (8 threads)
     - 50 min (4 threads)
   * - Setup after the ECO (own extraction, func, ss)
     - -6.69 ns, TNS -636.1 ns
     - -0.53 ns, TNS -10.23 ns
   * - Sign-off setup, func, ss / tt / ff
     - -6.692 / -2.346 / -0.043 ns
     - -0.526 / +1.691 / +2.695 ns (63 endpoints at ss, -9.801 ns in all;
       worst bank3 ``dout0[3]`` into the block buffer)
   * - Sign-off hold, ss / tt / ff (func and shift equal)
     - +0.103 / +0.001 / +0.017 ns
     - +0.172 / +0.039 / +0.012 ns
   * - Slew pins over, ss / tt / ff
     - 953 / 251 / 130
     - 1,128 / 173 / 58 (worst ``ANTENNA_62/DIODE`` 5.558 ns at ss, on
       a detoured net with diodes)
   * - Capacitance pins over, ss / tt / ff
     - 38 / 17 / 10
     - 28 / 18 / 7 (worst ``place17617/X`` 420.4 fF at ss; bank6
       ``dout0[9]`` 51.58 fF at ff)
   * - ``clk_smp`` port skew (ss) / clock slew (tt)
     - 0.826 ns / 570 ps
     - 0.806 ns / 583 ps
   * - Verdict
     - SIGNOFF FAIL (stale rows; OPEN once removed)
     - ``SIGNOFF OPEN pelite_bpc (not signed off): 25 passed; open:
       slack, clocks, electrical, record``

The sizing ECO is the flow's from commit 1129bb3. Slew and capacitance
stay open: without ``repair_design`` the long nets keep their weak
drivers, and the worst of them are the detoured nets.

The own checks on that final database (``make -k check-scan
check-fourstate check-clock check-floorplan`` in the scratch checkout, 7
minutes) passed scan shift through all eight chains (1,247 cycles) and
four-state, counted 708 hold buffers (7,084.3 um2, 1.61%), and missed the
clock targets (``clk_smp`` 3.025 to 5.040 ns at ss, skew 2.015 ns; 1.192
ns at tt and 0.746 ns at ff) and utilization (51.4%, or 44.3% without the
buffers added in placement). The detours after this ECO, measured as in the
table of the fourth pass: 92 nets over 500 um beyond their box, 32 over
1 mm and 11 over 2 mm (97, 39 and 15 before the ECO), the longest
``net16809`` with 4,607 um for 993 um, which carries the diodes with the
worst slew. ``make handoff`` on this layout (``FINAL_ODB`` and
``PARASITICS`` naming the scratch build, 8 min 49 s) and ``make
handoff-check`` gave the sign-off's worst slack at ss and ff in both modes
(setup -0.526 and +2.695 ns, hold +0.172 and +0.012 ns in func). An
OpenSTA script on the final database with the sign-off's ff extraction
found 10 of 256 ``dout0`` pins over 27.56 fF (worst bank6 ``dout0[9]``,
51.58 fF), against 6 on the fourth pass's layout with the buffering ECO.

Detailed route of the fifth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make build/flow/stamps/drt.done`` at commit c131a1f (8 threads, beside
the scratch ECO runs) went from 56,923 violations after pass 0 to 2,811
after pass 8, 442 after pass 16 and 64 after pass 26, and was stopped
there after 4 h 30 min, before any antenna round, so no routed database
of the fifth pass exists. From pass 17 on, each pass took 6 to 25 minutes
with the CPU time about equal to the elapsed time: the router worked on
one region with one thread. The report after pass 25 puts all 102 of its
violations (met1 and met2 shorts and spacing) in x 1,000 to 1,300 um and
y 400 to 700 um, in the middle of the band's south half, between nets of
``u_coder.lanes[0]`` and ``u_coder.u_sign_magnitude`` (for example
``magnitudes[334]`` against ``magnitude_next[110]`` at 1,179.2, 580.5 um).

.. list-table:: Detailed route, fourth and fifth pass
   :header-rows: 1

   * - Figure
     - Fourth pass (met3 and met4 at 0.05)
     - Fifth pass (at 0)
   * - Violations after pass 0
     - 54,841
     - 56,923
   * - After pass 12
     - 413
     - 558
   * - End
     - 0 after pass 23 (1 h 40 min)
     - 64 after pass 26 (stopped, 4 h 30 min)
   * - Wire after the last pass
     - 2,831,650 um on the final layout
     - 2,739,359 um

The global router now fills met3 and met4 where the fourth pass left 5%
of them, and the cells of that region reach their pins on met1 and met2
through the vias that those layers carry. Whether the hotspot needs a
lower cell density there (a placement padding or a partial blockage) or
the 0.05 back on met3 alone is for the next run, judged at global route
by the congestion report of that region.

ECO with driver sizing for slew, stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second scratch ECO on the fourth pass's routed database added one step
ahead of the sizing ECO: every driver of a net over the slew or
capacitance limit (clock nets aside) was sized up to the strongest cell of
its family that is not barred. It found 253 such drivers and sized 177;
setup repair then ended at the same estimate (-0.628 ns, 13 endpoints),
and 874 nets were rerouted (381 without the step), because the larger
cells moved up to 105.9 um in legalization. The reroute began at 14,345
violations and took about 2 h 40 min to reach 0 (4 threads); its first
antenna round then found 24 nets, and the next reroute, at 114
violations after 3 h 40 min in all, was stopped at this landing. Its
timing and limits were never read, and the step is not in the flow.

Sixth pass, first try: the hotspot's met3 and met4 kept free
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cell density of the stalled region is the same in both passes: on
the two global routes, 25 x 25 um windows in x 1,000 to 1,300 um and y 500
to 700 um hold cells at 47% to 85% of the area, and no window differs by
more than 9 points between them. The guides differ. Summed over that
region (in routing cells of 6.9 x 6.9 um), the fifth pass's guides cover
12,046 on met3 and 4,944 on met4 against 11,026 and 4,327 on the fourth
pass, and 27,184 on met1 and 17,434 on met2 against 28,014 and 18,616.
The detailed route's report after pass 10 puts 930 of its 978
violations (835 of them on met1) in x 1,000 to 1,300 um and y 400 to 800
um, and the report after pass 25 all 102.

One global route was judged on the fifth pass's tree database, with the
met3 and met4 capacity of x 1,000 to 1,300 um, y 450 to 800 um cut by 10%
(``set_global_routing_region_adjustment``) and nothing else changed:

.. list-table:: Global route with the hotspot's met3 and met4 cut by 10%
   :header-rows: 1

   * - Figure
     - Fifth pass
     - Region cut by 10%
   * - met3 capacity in the report
     - 235,238
     - 230,468
   * - 3D overflow (met1, met2, met3, met4)
     - 99 (1, 42, 44, 12)
     - 336 (24, 74, 223, 15)
   * - met1 / met2 demand
     - 136,312 / 116,137
     - 150,746 / 127,869
   * - Wire
     - 3,559,068 um
     - 3,770,801 um

The overflow moved to the region's edges (x 700 to 1,100 um, y 400 to
800 um, 17 entries in the 100 um square at 900, 400 um alone) and the
router put 10% more wire on met1 and met2. The region's nets need its
upper tracks, so the run was stopped before its repair and the change
was not kept. The demand has to go down, which is a placement change.

Sixth pass, second try: routability-driven placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``GPL_ROUTABILITY_DRIVEN = 1`` was set on the committed flow otherwise
unchanged, in a scratch checkout, and run through placement, the tree and
global routing (8 threads). The placer's congestion estimate found 30% of
its tiles over capacity in its first round (weighted congestion 1.415),
ran five rounds, reported that it could not reach its target, and went back
to its least congested round, whose cells it had inflated by 75% in all.
Cells left the hotspot (25 um windows of x 1,000 to 1,300 um, y 500 to
700 um at 43% on average against 61% on the fourth pass's tree) for the
band's two ends, where some windows came out full.

.. list-table:: Routability-driven placement against the fourth pass's
   :header-rows: 1

   * - Figure
     - Fourth pass
     - Routability-driven
   * - Placer's final wire estimate (HPWL, database units)
     - 1,953,120,448
     - 2,197,959,252 (+12.5%)
   * - Worst setup after the tree's repair (flow estimate, ss)
     - +0.11 ns
     - -0.39 ns
   * - Global route 3D overflow (met1, met2, met3, met4)
     - 99 at met3 and met4 0 (1, 42, 44, 12)
     - 899 (207, 426, 225, 41)
   * - Global route wire
     - 3,559,068 um
     - 3,996,721 um

422 of the 557 entries of its congestion report lie in x 0 to 300 um and y
200 to 500 um, the band's west end by the ingest ports, where the
inflated cells went. The run was stopped before the repair after global
routing, and the setting stays 0.
