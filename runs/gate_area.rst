SRAM inputs at an antenna gate area of 0.06 um2
=================================================

Run tap_leaf's GDS, measured with the metal and the gates inside the
SRAM macros, breaks the met3 side-area ratio on two nets: bank 0
``addr0[3]`` at 577 and bank 7 ``addr0[7]`` at 479, against 400. The flow's
antenna check and the sign-off's read the macro from its LEF, and the copy
that the flow makes gave each input the gate area of the flop that it
drives (0.6 um2, 0.222 um2 on the clocks) and nothing for the metal between
pin and gate. That metal therefore counted nowhere, and both checks passed.

The copy now gives every SRAM input pin a gate area of 0.06 um2 (commit
d1aa3e1). The flow then reads each SRAM input net at ten times its old
ratio, so the metal outside the macro is held to a tenth of what it was
allowed, and the rest is left for the metal inside. The sign-off reads the same copy (``[[macro]]`` in
``signoff/pelite_bpc.toml``). The standard-cell LEF has a gate area on
every input but the diodes' and the bulk pins, which drive no gate. The
RTL, constraints and every other flow input are those of run tap_leaf, so
this run is that layout built again from an empty build folder (commit
d1aa3e1, 8 threads to global routing, the router at 12).

Global route
------------

Synthesis to global routing took 63 minutes (12:02 to 13:05). CI
(``.ci/run`` in a clean clone of commit bd7e7dc, empty home folder, at low
priority beside the antenna step) passed: bench 17 of 17, coverage,
mutants 2 of 2 and the reset race testbench. The
global route ended with the same 3D overflow as run tap_leaf's (86), and
its repair left setup at +0.001 ns and one hold buffer (flow estimate).
The antenna repair after it found 788 nets over the ratio and put in
2,669 diodes in three rounds, leaving 9 nets::

   [INFO GRT-0012] Found 788 antenna violations.
   [INFO GRT-0015] Inserted 2083 diodes.
   [INFO GRT-0015] Inserted 429 diodes.
   [INFO GRT-0015] Inserted 157 diodes.
   [INFO ANT-0002] Found 9 net violations.

553 of the diodes sit on 67 nets to SRAM inputs, and 45 on 45 read-data
nets from SRAM outputs. The most, 36, are on
``net18973``, which one ``buf_12`` drives to ``addr0[2]`` of banks 6 and
7, 740 um apart.

Detailed route
--------------

``make build/flow/stamps/drt.done`` at 12 threads, 13:10 to 16:15: 0
violations after 26 iterations (3 h 5 min, against 1 h 28 min and 29
iterations for run tap_leaf; the router used 6.8 cores on average). The
counts after iterations 0 to 25 were 62,181, 44,204, 41,751, 17,985,
8,251, 5,394, 3,731, 2,762, 2,060, 1,947, 1,098, 593, 274, 215, 155, 113,
78, 81, 11, 11, 10, 10, 1, 1, 1 and 0. The routed database has 2,664,626
um of wire and 421,774 vias. 181 nets were over the antenna ratio (157 in
run tap_leaf), 17 of them at SRAM input pins.

Antenna step
------------

``make build/flow/stamps/antenna.done`` at 12 threads. A first start at
16:16 was ended by the session after the first round's ninth reroute
iteration (492 violations at 17:18) and wrote no database. The second
start ran from the saved detailed route, 19:14 to 22:05 (2 h 51 min),
with nothing else on the machine but a small KLayout job, and repeated the
first start's counts. Four rounds brought the nets over the ratio to 0::

   round  nets  diodes  reroute violations, first and later iterations
   1      181   385     5,690, 2,244, 1,814, 1,074, 862 ... 47, 5, 5, 5, 0 (20 iterations)
   2       14    59     1,714, 453, 323, 95, 73, 53, 49, 48, 48, 0 (10)
   3        4    27     478, 121, 95, 0 (4)
   4        1     1     6, 0 (2)

   [INFO FLW-1012] 4 antenna rounds after detailed routing.
   [INFO ANT-0002] Found 0 net violations.

The first round's reroute slowed to 8 to 11 minutes an iteration between
iterations 9 and 13 (about two cores busy out of twelve), because its last
violations lay in one window: met1 shorts at x 740 to 1,210 um, y 600 to
800 um, the block-buffer quarters, read rotator and sign and magnitude
unit that run reset_edge's router also struggled with. Run tap_leaf's four
rounds put in 243 diodes; this run's put in 472, 216 of them on 72 nets
to SRAM inputs (769 diodes on those nets in all, up to 44 on one). The result has 2,670,326 um of wire
and 423,886 vias (``5_2_route_before_eco.odb``).

Antennas on the GDS
-------------------

The sign-off's antenna check, like the flow's, reads the SRAM from the LEF
copy and so sees neither the macro's inner metal nor its real gates. To
see whether 0.06 um2 leaves enough room, the layouts were also measured
with a KLayout script written for this purpose and kept outside the
repository, since the project writes no antenna check of its own. It
builds the connectivity of the GDS flat (``LayoutToNetlist``) once for each
metal, with the layers up to that metal only, and holds each net's side
area (perimeter times the layer's thickness) over its gate area (poly over
diffusion) to the technology LEF's ratio, with the diffusion tables for the
diffusion that the net joins at that stage. On four small made-up layouts
it flagged the long met3 wire on a gate (646.4 against 400) and the same
wire with a diode joined only through met4, and passed the short wire and
the diode joined through li1.

On the kit's GDS of the macro, each SRAM input reaches 0.6 um2 of gate
(0.222 um2 on ``clk0`` and ``clk1``) and no diffusion. The metal from the
pin to those gates is up to 114.4 um2 of met3 side area on the met3
address pins (``addr0[7]``; ``clk0`` 50.2 um2) and up to 95.8 um2 of met4 on
the met4 pins (``addr1[7]``). The rule therefore leaves at least 125.6 um2
of met3 outside the macro for an address pin (400 x 0.6 - 114.4) and 38.6
um2 for ``clk0``, while the flow, at 0.06 um2, allows 24 um2 on a net
without diodes. On a net with more pins or a diode, the rule's limit grows
at least as much as the flow's, so every SRAM input net that the flow
passes also passes on the GDS.

The GDS of each layout was streamed from its database by the flow's own
merge step, in a build variant of its own:

.. list-table::
   :header-rows: 1

   * - Layout
     - Nets over, by metal
     - At SRAM pins
   * - Detailed route, before the antenna step (``5_2_route_drt.odb``)
     - 174: met1 8, met2 11, met3 155 (the flow's check: 181)
     - 4: bank 0 ``addr0[7]`` 1,032.3, ``addr0[3]`` 884.4 and ``addr0[2]``
       666.5, bank 7 ``addr0[5]`` 739.7 on met3 against 400
   * - After the antenna step (``5_2_route_before_eco.odb``)
     - none on li1 to met5 or the cuts, but for the supply net ``VDD`` on met1
     - none

The ``VDD`` figure (12,223.7 against 11,600, with 587 um2 of diffusion) is
past the diffusion table's last point (22.5 um2), where the script keeps
the table's last value; it is a supply net, tied to every cell's
diffusion. The measurement takes 8.5 minutes and 1 GB at two threads.

ECO, first round
----------------

``make final`` (8 threads) went on from the antenna step's database at
22:05. On the detailed route's extraction the flow's constraints read
-0.46 ns of setup (TNS -14.22 ns) and +0.03 ns of hold (run tap_leaf:
-0.44 and +0.03 ns). The leaf step changed all eight ``clk0`` leaves and
put ``clk0`` at 2.970 to 3.099 ns against the earliest register's 2.967 ns
at ss. Then 163 read-data buffers moved to their pins, 430 drivers were
sized for slew, 19 repeaters and 38 buffers beside drivers were added,
setup repair resized 64 cells (-0.304 to +0.104 ns against its 0.2 ns
margin) and hold repair added 3 buffers, as in run tap_leaf within a few
cells. 1,955 nets were rerouted (1,939 in run tap_leaf). That reroute went
from 18,934 violations after iteration 0 to 0 after iteration 22, at 2 to
10 minutes an iteration, 22:20 to 00:00 (run tap_leaf's: 19,179 to 0 in 20
iterations)::

   18,934, 7,446, 6,510, 4,041, 2,836, 2,026, 1,356, 1,086, 931, 819, 438,
   237, 117, 87, 33, 29, 29, 29, 17, 11, 11, 3, 0

The ECO's first antenna round then found 27 nets over the ratio and put in
43 diodes (run tap_leaf: 34), and its reroute of the 1,967 nets went from
3,364 violations to 1,205, 1,028, 462, 277, 267, 250, 198 and 134 after
iteration 8, at 00:33.

The RTL's own checks ran beside the ECO on the same RTL (``make
check-race check-fourstate check-proofs``, 22:24 to 23:16): reset race
(10 seeds), four-state and the three proofs passed.

Not done
--------

The run was stopped there for the session's end, at 00:33, so the ECO's
antenna rounds, the second ECO round, the last ECO stage, fill, GDS and
the sign-off were not reached and no database after the antenna step was
written. This run therefore has no final layout and no sign-off. The next
start runs ``make final`` from the antenna step's saved database
(``5_2_route_before_eco.odb``) if the build folder is kept; at this
session's pace the ECO takes about three hours and the sign-off a quarter
of an hour more. The GDS measurement above is of the layout after the
antenna step; the ECO reroutes about 1,950 nets and runs its own antenna
rounds, so the final GDS must be measured again.
