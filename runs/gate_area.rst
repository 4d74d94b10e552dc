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

The layout after the antenna step does not yet hold the turned banks'
pin escapes, which join their nets only at the end of the ECO, so the
nets to those banks' met4 data pins end 0.5 um short of the pin in that
GDS and reach no SRAM gate there. Its clean figure at SRAM pins therefore
does not cover them (see Turned banks' data pins).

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

Rebuild from the committed files
--------------------------------

The build folder was gone at the next session's start (the machine had
been replaced), so the run was built again with ``make final`` from an
empty build folder at commit 8b6775f, whose flow inputs are those of
commit d1aa3e1, on a machine of the same kind, at the same thread counts.
Every stage repeated the first build's figures: the global route's antenna
repair (788 nets, then 2,083, 429 and 157 diodes, 9 nets left), the
detailed route's violations after each of its 26 iterations (62,181 to 0),
the four antenna rounds with their diodes and reroute counts, the ECO's
leaf sizes and repairs, its reroute of 1,955 nets (18,934 to 0 in 22
iterations) and its first antenna round (27 nets, 43 diodes, 3,364 to 134
violations after 8 iterations). The times were shorter on this machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - First build
     - Rebuild
   * - Synthesis to global route (8 threads)
     - 63 min
     - 18 min (06:39 to 06:57)
   * - Detailed route (12 threads)
     - 3 h 5 min
     - 1 h 33 min (06:57 to 08:30)
   * - Antenna step (12 threads)
     - 2 h 51 min
     - 1 h 24 min (08:31 to 09:55)
   * - ECO reroute of 1,955 nets (8 threads)
     - 1 h 40 min
     - about 1 h (10:00 to 11:00)

Run tap_leaf's layout was built again beside it, at low priority, from a
checkout of commit 10f3315 (the same flow with the SRAM inputs at 0.6 and
0.222 um2), for the sign-off's antenna check with the current LEF copy.

Rest of the ECO and final layout
--------------------------------

.. image:: gate_area_final.png

*GDS of run gate_area after its last ECO stage (``make picture``).*

The rebuild went on past the first build's stop. The first round's
antenna reroute reached 0 after 15 iterations (3,364 to 134, 129, 104, 95,
76, 66, 66, 66 and 0), a second antenna round put 4 diodes on 2 nets
(192 to 0 in 6 iterations), and the third found none. The second round
sized 43 drivers for slew, resized 3 cells for setup and added 8 hold
buffers, and rerouted 164 nets (1,681 to 0 in 7 iterations). The last ECO
stage moved 42 tie cells to their bank pins, added 6 gate copies and
rerouted 69 nets (1,347 to 0 in 8 iterations), with one antenna round of 3
diodes on 2 nets. Fill, the final report and the GDS ended at 12:20, so
the whole ECO took 2 h 20 min on this machine. The flow's own timing after
each step, on its extraction (ns):

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup
     - Worst hold
     - Run tap_leaf
   * - First round
     - +0.07
     - +0.06
     -
   * - Second round
     - +0.11
     - +0.08
     -
   * - Last ECO stage
     - +0.11
     - +0.08
     - +0.07 / +0.08 (its rebuild, below)

Turned banks' data pins
-----------------------

After each reroute the flow joins the escapes of the turned banks' met4
data pins (bank 0 at the northwest corner and bank 7 at the southeast
corner) and checks the antennas again. With the SRAM inputs at 0.06 um2,
that check found 14 nets over after the first and second rounds and 11
after the last ECO stage, all on the met4 data inputs of the turned banks
(run tap_leaf's rebuild, at 0.6 um2: 0)::

   [INFO FLW-0973] Pin escapes: wires of 150 escapes added.
   [INFO ANT-0002] Found 11 net violations.

Each is a net from one placement buffer to one ``din0`` pin with a long
met4 run (111 to 232 um on the seven whose wires were summed from the
final DEF (``net18916`` to bank 0 ``din0[28]``: 232.1 um of met4,
68.3 of met3, 19.9 of met2)). While the router and the antenna repair run,
the flow replaces each escaped bank pin by a block pin with the escape's
shapes, so that the router can reach it. The net then has no gate at all,
and the repair has nothing to protect. The escapes join the nets only
after the last antenna round, so the SRAM input's 0.06 um2 is counted only
by the check that follows, which repairs nothing. At 0.6 um2 the flow's check after the escapes found
no net over in run tap_leaf's rebuild. The fix belongs in the flow's escape step, so that the
repair sees the bank's gate on these nets, and it was not made in this run.

A first trial on copies of the saved databases, outside the flow, shows
the way. During the antenna check and repair the bank pin is joined again,
but the route ends at the escape and never touches it, so the check finds
0 of the 11 nets on the database after the last ECO stage once the escape
swap is in place. A stand-in cell made in the database for each input
escape (one input pin with the escape's met3 and met4 shapes and an
antenna gate area of 0.06 um2, placed at the escape and joined to the net)
lets the check see them. On the antenna step's database the check then
found 30 nets, and the repair put in 149 diodes, after which the check
found none::

   [INFO GRT-0012] Found 30 antenna violations.
   [INFO GRT-0015] Inserted 149 diodes.
   [INFO ANT-0002] Found 0 net violations.

About 20 of those 30 nets are over on met3 only because the stand-in
joins the gate at met3, where the real pin joins at met4, so the trial
costs more diodes than needed. The stand-ins would be taken out before
each detailed route, so that the router never sees them. Routing the new
diodes and the check after the escapes join were not tried.

Sign-off
--------

``signoff run signoff/pelite_bpc.toml -j 10`` on the final layout, 12:21
to 12:36, without ``--record``: SIGNOFF FAIL, with antenna and
electrical failed and every other check passed or not applicable::

   FAIL  antenna      0 of 1 items passed
           fail nets: 11 nets break an antenna rule: net18622 on met4 at
           u_bank_array.bank7.u_sram/din0[4] (ratio 3091.33, at most 2778.20),
           net18923 on met4 at u_bank_array.bank0.u_sram/din0[17] (ratio
           4088.67, at most 2956.40), ...
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 4 pins over; worst _38375_/Y 0.7864 ns
           (at most 0.75), _38380_/A 0.7864 ns (at most 0.75)

Setup and hold are met at every corner in both modes, DRC, LVS,
routing, crossings, equivalence and IR drop pass, with these figures
(run tap_leaf's in brackets):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - ss
     - tt
     - ff
   * - Setup, func
     - +0.105 (+0.069)
     - +2.511 (+2.511)
     - +3.314 (+3.323)
   * - Hold, func
     - +0.443 (+0.450)
     - +0.169 (+0.173)
     - +0.083 (+0.080)
   * - Setup, shift
     - +3.456 (+3.486)
     - +5.493 (+5.515)
     - +6.398 (+6.410)
   * - Hold, shift
     - +0.272 (+0.265)
     - +0.144 (+0.140)
     - +0.083 (+0.080)

The final layout has 2,671,374 um of wire and 426,858 vias, and the
workload's power at tt is 110.30 mW (run tap_leaf: 110.24 mW).

The antenna failures are the 11 nets above. The slew failures are two
nets at ss: ``_38375_`` to ``_38380_`` (0.786 ns) and ``_44744_`` to
``_44752_`` (0.76 ns in the flow's report). The second ECO round's report
already listed both, and run tap_leaf's layout had none, so a third ECO
round (``ECO_ROUNDS="2 3"``) is the flow's own means for them.

Our own checks on the same layout (``make check-scan check-clock
check-floorplan``, and ``check-race check-fourstate check-proofs`` on the
unchanged RTL at 10:17 to 10:36) pass, but for the clock targets, which
miss only the ``clk_smp`` insertion at ss again:

.. list-table::
   :header-rows: 1

   * - Figure, ss unless named
     - Run gate_area
     - Run tap_leaf
   * - ``clk_smp`` insertion, func (limit 3.5 ns)
     - 3.530 ns, missed
     - 3.535 ns, missed
   * - ``clk_smp`` skew (limit 0.6 ns)
     - 0.558 ns
     - 0.547 ns
   * - ``clk_lnk`` insertion / skew
     - 1.732 / 0.096 ns
     - 1.743 / 0.093 ns
   * - ``clk_smp`` insertion / skew at tt
     - 1.995 / 0.308 ns
     - 2.001 / 0.305 ns
   * - SRAM read path setup (est.)
     - +0.108 ns, bank 7 ``dout0[4]``
     - +0.071 ns, bank 7 ``dout0[1]``
   * - Hold, func
     - +0.442 ns
     - +0.450 ns
   * - Scan shift
     - 8 chains, 1,247 cycles, pass
     - the same
   * - Utilization, final layout (reported)
     - 52.8%
     - 52.6%

Run tap_leaf's layout with the current copy
-------------------------------------------

The rebuild of run tap_leaf's layout from commit 10f3315 repeated its
recorded figures (29 detailed-route iterations, 243 diodes in the antenna
step, 42 tie cells and 6 gate copies in the last ECO stage). The
sign-off reads the SRAM's antenna figures from the database, which holds
the LEF that the flow read, so run on that database as it stands
(``signoff run signoff/pelite_bpc.toml -D variant=tapleaf --only
antenna``, on a link to that build's results) its antenna check passes
at 0.6 um2. The layout's DEF (written by that run) was therefore read
again with the flow's technology and cell LEFs and the current SRAM copy
into a database of its own (variant ``tapleaf_lef``), and the same check
on it fails on 48 nets, 44 of them at SRAM pins, among them the two that
the GDS showed::

   FAIL  antenna      0 of 1 items passed
           fail nets: 48 nets break an antenna rule: net17810 on met3 at
           u_bank_array.bank7.u_sram/csb0 (ratio 3069.73, at most 400.00), ...

.. list-table::
   :header-rows: 1

   * - Net
     - Pin
     - Sign-off check, current copy
     - GDS with the macro's inner metal
   * - ``net18968``
     - bank 0 ``addr0[3]``
     - met3 3,810.93 against 400
     - met3 577 against 400
   * - ``net18774``
     - bank 7 ``addr0[7]``
     - met3 2,732.67 against 400, met4 4,390.40 against 3,134.60
     - met3 479 against 400

At 0.06 um2 the first figure means 228.7 um2 of met3 side area outside
the macro. With up to 114.4 um2 inside and 0.6 um2 of gate that gives
about 572, of the same size as the GDS's 577.

Antennas on the final GDS
-------------------------

The final GDS was to be measured with the macros' inner metal, as the
earlier stages were. The script kept outside the repository was written
again for this machine (the earlier one was lost with the build folder).
It extracts the layout hierarchically, and it gave the expected figures
on four small made-up layouts and on the kit's macro (0.6 and 0.222 um2 of
gate, 114.37 um2 of inner met3 at ``addr0[7]``, 50.18 at ``clk0``, 95.83
um2 of met4 at ``addr1[7]``). On the final GDS it took 333 s for met5 and
32 minutes and 19 GB for li1 (no net over on either), and it had not
finished the other metals at the session's end, so the final GDS is not
measured.

Open
----

No layout built with the SRAM inputs at 0.06 um2 is signed off. This
layout fails the sign-off on 11 antenna nets at the turned banks' data
inputs, which the flow's repair cannot see, and on 4 slew pins at ss.
The flow's escape step must let the antenna repair see the bank's gate,
and the ECO then runs again from the antenna step's database
(``5_2_route_before_eco.odb``, about 2 h 20 min on this machine) with a
third round for the slew.
