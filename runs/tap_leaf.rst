clk0 leaves on their own first-level drivers, and the router's hotspot
======================================================================

This run lays out the same RTL (commit 3be7d31) and constraints (commit
1e7de53) as run reset_edge, with the tree, placement and route stages of
commit 9e9d257. It was started because run reset_edge's detailed route did
not end within its session, and its record left two causes open:

- **clk0 leaf.** On the global route of run reset_edge, bank 3's ``clk0``
  came 0.475 ns after the capturing block-buffer register. Its leaf hung on
  a first-level ``clkinv_8`` with 23 loads in the latest slice (0.551 ns,
  slew 0.446 ns at ss), and every leaf size tried after the tree was later
  than the earliest register (3.106 to 3.418 ns against 2.924 ns, lines
  FLW-0949 of that run). Each bank's leaf now hangs on a first-level
  ``clkinv_8`` of its own, placed at the tap nearest the pin
  (``flow/cts.tcl``), and the post-tree script sizes it as before.
- **Router hotspot.** The detailed-route reports that the router writes every
  fifth iteration (``5_route_drc.rpt-N.rpt``) were read back for run
  reset_edge: after iterations 10, 20, 25, 30 and 35 it had 1,434, 194, 152,
  117 and 48 violations, all but a few of them met1 shorts and spacing, and
  nearly all in x 800 to 1,000 um, y 550 to 750 um (for example 35, 33, 22,
  13 and 12 of the 152 after iteration 25 in five 50 um squares there). The
  cells there belong to the block buffer's quarters, the read rotator and
  the sign and magnitude unit. Their density was 0.58 to 0.75 in 50 um
  squares, less than in regions that routed clean (up to 0.84), so the cause
  is the wiring there, not the area: on the same placement, in a first try
  of the tree change above, the global router detoured net ``_03093_``,
  whose two pins are 4 um apart, to 17 fF, which put an ``o21ai_0`` at
  0.86 ns on the worst read path. The region lies just west
  of the partial placement blockage at x 1,000 to 1,300 um that an earlier
  pass had added for the same kind of stall, so that blockage now starts at
  x 800 um (``flow/place_blockage.tcl``).

Detailed routing and the antenna rounds after it are now two steps, each
writing its database, so that a stopped run starts again from the last
one written, and the router runs at 12 threads.

Every stage up to global routing ran at 8 threads, from the synthesis of
run reset_edge (same RTL and inputs).

Tree stage and global route
---------------------------

Clock-target script, func mode, placement estimate after the tree and the
router's guides after global routing. The read path is the worst setup
path through any ``dout0`` pin (est.).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - Global route
     - Run reset_edge, global route
   * - ``clk_smp`` at ss
     - 3.019 to 3.513 ns, skew 0.494 ns
     - 3.042 to 3.527 ns, skew 0.486 ns
     - 3.043 to 3.522 ns, skew 0.479 ns
   * - ``clk_smp`` skew at tt / ff
     - 0.274 / 0.191 ns
     - 0.266 / 0.185 ns
     -
   * - read path at ss (est.)
     - -0.045 ns (bank 0)
     - -0.247 ns (bank 7)
     - -0.099 ns (bank 3)
   * - SRAM input hold at ss (est.)
     - +0.369 ns
     - +0.399 ns
     - +0.372 ns
   * - global-route overflow
     -
     - 86 (met2 79), all along the south banks' data edges
     - 92 (met2 77), 3 of them in the hotspot

After the tree, the post-tree script put the eight leaves at 2.962 to
3.075 ns against the earliest register's 2.961 ns at ss (lines FLW-0949);
with a driver of their own, the plain clock buffers would have put them at
2.74 to 3.07 ns, up to 0.22 ns before the earliest register, so every leaf
is now a clock delay buffer (``clkdlybuf4s15_2`` to ``clkdlybuf4s25_2``). A first try of
the tree change alone, on run reset_edge's placement, showed how far the
estimate moves: on its global route the eight ``clk0`` pins rose at 3.252 to
3.377 ns at ss, 0.22 to 0.40 ns after their post-tree estimates, while the
earliest register moved by 0.15 ns (2.948 to 3.096 ns), so ``clk0`` still
did not lead the block buffer there. That try read -0.497 ns on the read
path (bank 7, through the detoured ``o21ai_0`` above), setup -0.50 ns and
overflow 96 on its global route, and was not routed further. The worst read path on the global route starts at bank 7, whose data
crosses most of the band through four ``wire*`` repeaters, and has an
``o21ai_0`` near the block buffer; the global route's own repair ended at
+0.001 ns, and the incremental reroute and the antenna diodes after it
brought the flow's setup to -0.25 ns (TNS -3.80 ns). The placed design's
utilization is 47.1% (40.6% without the buffers added in placement),
floorplan check passed.

clk0 leaves on the extraction
-----------------------------

Since the leaves' delay buffers moved most between the estimates, the
ECO's first step now sizes each leaf again by the same rule on the
parasitics it reads in (``flow/sram_leaves.tcl``, commit 728b14a). Tried on
this run's global route: in a session that estimates parasitics, swapping a
leaf's cell has its nets estimated again (bank 0's ``clk0`` read 3.180 ns
before the trials and 3.118 ns with the same cell after them), so the step
stops there (FLW-1020). With the global route's estimate written as SPEF
and read back, as the ECO reads its extraction, the trials keep the
parasitics, all eight leaves change and ``clk0`` moves from 3.140 to
3.282 ns to 3.000 to 3.131 ns against the earliest register's 3.000 ns at
ss; the worst read path at ss goes from -0.129 to +0.047 ns and the worst
setup path of the session is then that one (est.). The SPEF read back
times that path 0.158 ns faster than the estimate it was written from
(each cell 1 to 7% faster; -0.129 against -0.247 ns, which the
clock-target script and a session with the flow's constraints and both
corners both read), so the gain of 0.176 ns, not the final figure, is what
this trial shows.

Detailed route
--------------

``make build/flow/stamps/drt.done`` at 12 threads from 23:54 (commit
9e9d257; a CI run at low priority shared the machine until 00:28). The
router reached 0 violations after 29 iterations in 1 h 28 min (ended
01:22), against 46 after 39 iterations in 4 h 18 min, unfinished, in run
reset_edge. The counts after iterations 0 to 28 were 62,480, 44,481,
43,424, 18,359, 8,321, 5,412, 3,637, 2,544, 1,999, 1,593, 885, 526, 382,
292, 230, 202, 161, 160, 49, 19, 19, 3, 3, 3, 3, 3, 2, 2 and 0; run
reset_edge had 957 after iteration 12 where this one had 382, and the
first iterations took about as long at 12 threads as at 8 (8 to 12 min
each). The routed database (``5_2_route_drt.odb``) has 2,665,002 um of
wire and 421,499 vias; 157 nets were over the antenna ratio.

Antenna rounds (``make build/flow/stamps/antenna.done``, 12 threads,
from 01:22): the first round put in 225 diodes for 157 nets, and its
reroute went from 5,482 violations to 0 in 28 iterations (about 40 min).
The second round found 9 nets and put in 12 diodes; its reroute had 74
violations after 10 iterations at 02:31, when the session's end stopped
it. The antenna step therefore started again from ``5_2_route_drt.odb``.

Second antenna step, same commands from the saved detailed route (commit
c16ce24, whose changes are documents only; 03:50 to 05:28, 1 h 38 min at
12 threads): round 1 again found 157 nets and put in 225 diodes, and its
reroute repeated the counts of the first step (5,482 to 0 in 28
iterations). Round 2 (9 nets, 12 diodes) went from 1,644 to 0 in 34
iterations, 17 of them at a single met2 short; round 3 (3 nets, 4 diodes)
from 132 to 0 in 7; round 4 (1 net, 2 diodes) from 81 to 0 in 6, after
which no net was over the ratio (FLW-1012: 4 antenna rounds). 243 diodes
in all; 2,669,927 um of wire and 422,987 vias.

ECO, first round
----------------

``make route`` from the antenna step's database (05:46 to 07:21, 8
threads; a first start at 05:29 stopped in the ECO's legalization, where
``check_placement`` found a diode from the antenna rounds against a
``conb_1``'s padding, DPL-0011; the ECO's legalization now leaves such cells
free, FLW-1021, commit of 05:46). On the detailed route's extraction the
flow's constraints read -0.44 ns of setup (TNS -18.09 ns) and +0.03 ns of
hold. The leaf step (FLW-1015) changed all eight ``clk0`` leaves and put
``clk0`` at 2.993 to 3.124 ns against the earliest register's 2.988 ns at
ss (banks 1 and 5 at 3.118 and 3.124 ns with ``clkbuf_8``, the fastest cell
tried); six leaves went from delay buffers to ``clkbuf_2`` to ``clkbuf_8``.
Then 162 read-data buffers moved to their pins, 424 drivers were sized for
slew, 14 repeaters and 40 buffers beside drivers were added, setup repair
resized 68 cells (-0.260 to +0.074 ns against its 0.2 ns margin) and hold
repair added 3 buffers. 1,939 nets were rerouted: 19,179 violations to 0
in 20 iterations, then three antenna rounds (34, 7 and 1 diodes), each
rerouted to 0. The round-1 report step and rounds 2 to 4 were then left
out for time and the fill and route ends run at once (the commands of
``make route ECO_ROUNDS=``, without its report step); the flow's final
report read setup +0.09 ns and TNS 0.

Sign-off of that layout (``make signoff``, 07:26 to 07:37, 8 threads):
``SIGNOFF FAIL``, 26 passed, failed crossings, clocks and electrical.

- crossings: since RTL 3be7d31 ``rst_smp_n`` reaches only the first
  stage of the ``clk_smp`` reset synchronizer and the clear of the
  ``s_axis_tready`` register, and the configuration still listed both
  stages; mended in the configuration (passes with ``--only crossings``).
- electrical: 77 pins over the 0.75 ns slew limit at ss, in both modes,
  the worst 1.334 ns (``_44747_/Y``), most of them the scan-enable
  inputs of the block buffer's clock-gate copies (0.85 to 1.00 ns) on a
  net that the first round had given a buffer beside its driver.
- clocks: clock slew at tt 166.8 ps against 150 ps at 4 of 6,851 pins,
  the worst at ``quarters[3].quarter_data[154]``, one of two flops on a
  ``sdlclkp_4`` gate copy 100 um west and 125 um north of it.

Setup +0.014 / +2.512 / +3.325 ns and hold +0.451 / +0.156 / +0.065 ns
(func, ss / tt / ff) signed off; 0 DRC, routing and LVS clean. Own checks:
scan shift, four-state, reset race and floorplan passed (utilization 52.5%
on this layout, 47.1% placed); clock targets failed on one item: the SRAM
read path at ss reads +0.059 ns (est., bank 7 ``dout0[0]`` to
``quarters[0].quarter_data[64]``), skew 0.548 / 0.305 / 0.217 ns at ss /
tt / ff, and ``clk_smp`` insertion 3.534 ns at ss against 3.5 ns.

ECO, second round
-----------------

The round-1 report step (extraction of the ECO's result) and
``flow/eco_round.tcl`` with ``ECO_ROUND=2`` (07:39 to 07:52), then fill
and the route's end: the extraction read setup +0.02 ns and hold +0.06 ns;
34 drivers were sized for slew, 4 repeaters put on long nets (among them
``net21001``, the scan-enable net above, 751 um to its farthest load) and 2
buffers beside drivers, 5 cells resized for setup and 5 hold buffers added
(setup +0.10, hold +0.08 ns before the reroute). 152 nets were rerouted,
1,661 violations to 0 in 8 iterations, and no net was over the antenna
ratio. Rounds 3 and 4 were not run.

Sign-off of the second round's layout (``make final`` and ``make signoff``
at commit f2fe3ac, 07:55 to 08:08 for the sign-off, 8 threads):
``SIGNOFF FAIL`` without the pending rows, ``OPEN`` with them (checked with
``--only electrical,clocks``); 27 passed, crossings now among them.

- electrical: the 77 pins of the first round are mended; one pin is left,
  bank 0 ``addr1[3]`` at 0.04002 ns against the SRAM view's 0.04 ns at ss
  (both modes), whose tie cell stands away from it (the tie-cell step of
  the fourth round was not run).
- clocks: clock slew at tt 166.94 ps at the same 4 pins as after the first
  round.

Setup +0.101 / +2.512 / +3.323 ns and hold +0.450 / +0.173 / +0.079 ns
(func, ss / tt / ff); shift setup +3.485 / +5.514 / +6.410 ns and hold
+0.264 / +0.139 / +0.079 ns; 0 DRC, routing, antennas and LVS clean;
49,352 cells, 451,146 um2 of cell area, 2,675,804 um of wire, 425,760
vias; power 110.21 mW on the workload at tt, static drop 0.77% (est.).
Own checks: scan shift (8 chains, 1,247 cycles), four-state, reset race,
floorplan (utilization 52.6% on this layout, 47.1% placed) and the three
proofs (clock select, ingest fill reset, packer first room; the last
16 min of abc pdr) passed; ``make signoff`` exits 1 on the sign-off's
verdict and the clock targets.
Clock targets: the SRAM read path at ss reads +0.114 ns (est., bank 7
``dout0[1]`` to ``quarters[1].quarter_data[33]``); ``clk_smp`` 2.996 to
3.536 ns at ss (skew 0.540 ns), 1.696 to 2.002 ns at tt (0.306 ns), 1.137
to 1.355 ns at ff (0.218 ns), so only the insertion at ss is missed, by
0.036 ns; ``clk_lnk`` 1.650 to 1.743 ns at ss (skew 0.093 ns); SRAM input
hold at ss +0.543 ns at least (est., bank 4 ``din0[19]``); 25 hold
buffers (0.06% of cell area).

The clock slew at tt comes from ``quarters[3].quarter_data[154]``, one of
two flops on the ``sdlclkp_4`` gate copy ``quarters[3].u_gate.u_gate_copy_64``,
which stands beside the other flop, 100 um east and 125 um south of this
one; the ECO keeps clock gates at their size and moves no register, so
none of its rounds can mend it. The layout picture above is this layout's
GDS (``make picture``).

Last ECO stage
--------------

Both items that the second round's sign-off left were read on its routed
database (OpenROAD scripts outside the tree):

- Clock slew at tt: the four pins over 150 ps were
  ``quarters[3].quarter_data[154]`` and ``[116]`` (gate copy
  ``u_gate_copy_64``, 166.9 ps) and ``quarters[0].quarter_data[251]`` and
  ``[25]`` (``u_gate_copy_35``, 156 ps); the next were
  ``quarters[2].quarter_data[160]`` and ``[64]`` (``u_gate_copy_36``,
  144 ps). The tree stage's sets stop halving below four registers
  (``flow/cts.tcl``), so two or three registers of a copy lay 160 to
  233 um apart.
- SRAM pin slew at ss: the tie cell of bank 0 ``addr1[3]`` stood 268 um
  from its pin.

``flow/eco_final.tcl`` (commit 6e73010) is a stage after the ECO rounds
that moves the banks' tie cells to their pins and gives each gate copy
whose register lies over 120 um from it a new copy beside that register
(``slew_repair::split_gate_copies``), then reroutes what it touched as the
rounds do. It ran on the second round's database (``5_2_route.odb`` from
a copy saved after that round), then its extraction report, fill and
``make final`` (8 threads, router at 8).

A first try hung each new copy's enable and scan enable on the old copy's
nets. The reroute was clean, but its extraction read 64 pins over 0.75 ns
at ss, up to 1.11 ns at ``quarters[0].u_gate.u_gate_copy_46/SCE``: the new
copies of ``u_gate_copy_35`` and ``u_gate_copy_36`` stretched a scan-enable
net of 51 pins (``net20998``, driven by a ``buf_16``) and an enable net by
up to 250 um. The stage now takes each new copy's enable and scan enable
from the nearest other copy whose net has the same source behind its
buffers (FLW-1024; the scan enable of every copy comes from ``scan_en``).

Second try (14:19 to 14:29): 42 tie cells moved to their pins; 6 copies
added, 6 to 23 um from their registers (``u_gate_copy_48``, ``_36``,
``_35``, ``_19`` and ``_64`` of the block buffer, 124 to 233 um from their
far register, and the output FIFO's ``g_entry[3]`` ``u_gate_copy_47``, 122
um); 70 nets rerouted, 1,145 violations to 0 in 7 iterations, no net over
the antenna ratio. The extraction read setup +0.07 ns at ss and hold +0.08
ns at ff, with no slew or capacitance violator.

Sign-off of this layout (``make final`` and ``make signoff
SIGNOFF_FLAGS=--record`` at commit 6e73010, 8 threads): 27 passed, and
clocks and electrical failed only on their pending rows, which no longer
matched a failing item. With the rows removed, ``signoff run
signoff/pelite_bpc.toml -j 8 --record`` (14 min) ended
``SIGNOFF PASS``, 29 passed.

Setup +0.069 / +2.511 / +3.323 ns and hold +0.450 / +0.173 / +0.080 ns
(func, ss / tt / ff); shift setup +3.486 / +5.515 / +6.410 ns and hold
+0.265 / +0.140 / +0.080 ns; clock slew at tt 138.75 ps; port skew 0.246
ns; 0 DRC, routing, antennas and LVS clean; 49,358 cells, 451,282 um2 of
cell area, 2,670,626 um of wire, 425,782 vias; power 110.24 mW on the
workload at tt, static drop 0.77% (est.). Own checks: scan shift (8
chains, 1,247 cycles), four-state, reset race, floorplan (utilization
52.6% on this layout) and the three proofs passed. Clock targets: the SRAM
read path at ss reads +0.071 ns (est., bank 7 ``dout0[1]`` to
``quarters[3].quarter_data[161]``); ``clk_smp`` 2.988 to 3.535 ns at ss
(skew 0.547 ns), 1.696 to 2.001 ns at tt (0.305 ns), 1.138 to 1.355 ns at
ff (0.218 ns), so only the insertion at ss is missed, by 0.035 ns;
``clk_lnk`` 1.650 to 1.743 ns at ss (skew 0.093 ns); SRAM input hold at ss
+0.544 ns at least (est., bank 4 ``din0[19]``); 25 hold buffers (0.06% of
cell area). The layout picture (``make picture``) is this layout's GDS.

Repeat: in a fresh checkout of commit c2602d9 (flow files as at 6e73010),
with a copy of the build folder up to the antenna step and its route and
final stamps removed, ``make route`` and ``make final`` (16:13 to 17:52, 8
threads) ran the first ECO round, the second and the last ECO stage with
the same violation counts in every router iteration and the same wire
length as above. The DEF written from its ``6_final.odb`` is byte for byte
that of the signed-off layout; the GDS differs in its date stamps. That
copy was not signed off again.

Not done: the stage's cause in the tree stage (sets of two or three
registers) is not mended in ``flow/cts.tcl``; the stages before the
antenna step were not rerun, and the detailed router at other thread
counts does not repeat wire for wire.
