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

598 of the diodes sit on 112 SRAM input nets. The most, 36, are on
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
run tap_leaf), 20 of them nets to SRAM inputs.

Antenna step
------------

``make build/flow/stamps/antenna.done`` at 12 threads from 16:16. The
first round put in 385 diodes for the 181 nets and rerouted from 16:18:
5,690 violations after iteration 0, then 2,244, 1,814, 1,074, 862, 740,
638, 557 and 492 after iteration 8 at 17:18 (run tap_leaf's first round
went from 5,482 to 0 in 28 iterations). The session ended the run there,
so the step wrote no database; the next start begins again from
``5_2_route_drt.odb``.

Not done
--------

The rest of the antenna step, the ECO rounds, the last ECO stage, fill,
GDS and the sign-off were not reached, so this run has no timing after detailed routing
and no sign-off. Whether 0.06 um2 leaves enough room for the metal inside
the macros was not measured here, since the project has no check that
reads the macros' inner metal from the GDS.
