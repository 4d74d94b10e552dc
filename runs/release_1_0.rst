Release runs, band layout
=========================

Release 1.0: seventh pass with the ECO rounds
---------------------------------------------

``make signoff`` was run in a clean clone of commit 0120b9f with an empty
build folder (8 threads for the flow, ``-j 8`` for the sign-off). Before
its sign-off the clone was fast-forwarded to commit 0115dc7, which adds the
utilization row to ``signoff/pending`` and changes no flow input. Every
stage therefore ran the flow of commit 0120b9f, which is the flow of the
best layout (run ``route_band``, seventh pass with the ECO rounds), and the
sign-off and own checks read the configuration of commit 0115dc7. The run
took 4 h 10 min from start to the end of its own checks. A CI run at low
priority ran beside it during its first ten minutes, and two ECO reruns
(below), ``signoff run --release`` and the hand-off ran beside its own
checks.

.. list-table:: Stages (end times, start 22:27)
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan
     - 22:30
     - 38,656 cells
   * - placement
     - 22:37
     - utilization 47.0%
   * - clock tree
     - 22:39
     -
   * - global route and repair
     - 22:43
     - 3D overflow 212 after 10 congestion passes
   * - detailed route and antenna rounds
     - 00:30
     - 0 violations, 2,631,515 um of wire
   * - ECO round 1
     - 01:26
     - 0 violations after the reroute and each antenna round (28 and 2 nets)
   * - ECO rounds 2, 3 and 4
     - 01:44, 01:54, 01:59
     - 984, 78 and 51 nets rerouted, 0 violations after each
   * - fill, GDS
     - 02:01
     -
   * - sign-off
     - 02:13
     - ``SIGNOFF PASS pelite_bpc: 29 passed``
   * - own checks
     - 02:38
     - below

Up to the end of the ECO's first round, every stage repeated the working
run: the DEF of the detailed route before the ECO is identical to the best
layout's, but for the name of one net, which Yosys derives from the path
of the checkout's RTL file, and the first round's log lines match. The
second round's edits matched too (984 nets rerouted), but its detailed
route parted from the working run's in the 50% step of its sixth router
iteration (96 violations against 97), and ended with 27 violations after
an iteration where the working run had 28, then 0 in both. The later
rounds made the same edits. The final layout therefore differs from the
best layout in a few rerouted wires (2,645,042 um against 2,645,114 um of
wire at sign-off).

The second round was then run twice again, with the scripts of commit
0115dc7 at 8 threads, in scratch checkouts:

- from the first-round database of the working run. Its log and its DEF
  repeat the working run's second round exactly, 97 violations at that
  step included, so the refactored round scripts are not the cause.
- after the first round run again on the release's own database before
  the ECO. That first round's DEF equals the working run's (but for the
  one net name), and its second round's log and DEF equal the working
  run's second round, 97 violations at that step included.

The working run's second round was built twice before (its scratch
checkout and the rerun of the route stage in a clone of commit 5cb1246),
so the router took the release's course once in five runs of that round,
each from a first round that printed the same log lines (the release's
own first-round database was not kept). The detailed router does not repeat exactly here at
a fixed thread count, and a rebuild can differ from the best layout in a
few wires after that round.

The verdict line::

   SIGNOFF PASS pelite_bpc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone that stands alone. The record check
compared the run's figures to ``runs/signoff.csv`` of the best layout and
passed. Setup slack (+0.172 / +2.398 / +3.284 ns at ss / tt / ff), hold
slack in func mode and at ss and tt in shift mode, cell area, clock slew
and port skew equal the best layout's to the digit. Hold in shift mode at
ff is +0.059165 ns against +0.059194 ns. ``signoff run --release`` on the
same layout (own output folder) ended in the same verdict line. In the
working checkout the same command had also run the lock check on the best
layout (30 passed).

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``check-scan``)
     - PASS, 1,247 shift cycles at 40 ns through eight chains
   * - four-state (``check-fourstate``)
     - PASS
   * - clock targets (``check-clock``)
     - FAIL, as on the best layout: ``clk_smp`` 2.987 to 4.633 ns at ss
       (skew 1.646 ns) and skew 0.948 ns at tt, met at ff; 3.845 ns on
       the tree's database; hold buffers 733 cells, 1.66%
   * - floorplan (``check-floorplan``)
     - no failures, utilization open (51.5%, listed in
       ``signoff/pending``)
   * - proofs (``check-proofs``)
     - PASS: M1 in 5 min 52 s and M2 in 15 min 9 s of abc pdr, beside
       the two ECO reruns below

``make signoff`` ended with status 2, because the clock-target check
fails. ``make handoff`` and ``make handoff-check`` were then run in the
same clone. The hand-off took 7 min 4 s, and its check read the sign-off's
worst slack back at ss and ff in both modes (setup +0.172 and +3.284 ns,
hold +0.070 and +0.059 ns at ff in func and shift). Its hold report is
the working run's to the digit. Its port latency table differs from the
working run's in one figure, the late latency of ``scan_in`` in
functional mode at tt (2.062 ns against 2.061 ns, in the row of the port
group and in that of ``scan_in[3]``).

First release run: fourth pass
------------------------------

``make signoff`` was run in a clean clone of the repository with an empty
build folder (8 threads for the flow, ``-j 8`` for the sign-off), beside
the working runs of the same day. The clone was taken at commit cb3ab32 and
fast-forwarded while it ran, each time before the stage that the new
commits touched: to 52c1558 during placement and to 3342a26 during the
detailed route (both change only the ECO scripts), and later to d9e7e6e
(documents and sign-off configuration only) before its sign-off. Every
stage therefore ran the flow inputs of commit 3342a26, and the sign-off
read the configuration of commit d9e7e6e.

.. list-table:: Stages (end times on the day of the run, start 16:07)
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan
     - 16:09
     - 38,656 cells
   * - placement
     - 16:17
     -
   * - clock tree
     - 16:19
     - ``clk_smp`` 2.978 to 3.776 ns at ss (tree estimate)
   * - global route and repair
     - 16:37
     - 3D overflow 363, setup -0.108 ns and hold -0.012 ns after repair
   * - detailed route and antenna rounds
     - 18:49
     - 0 violations after each call
   * - timing ECO
     - 19:43
     - setup -4.76 ns before and -6.69 ns after, hold +0.02 ns after
   * - fill, GDS
     - 19:45
     -
   * - sign-off
     - 19:57
     - ``SIGNOFF OPEN``, below
   * - own checks
     - 20:20
     - below; ``make`` ended with status 2 after 4 h 12 min 51 s

Every figure above and in the sign-off equals the working run of the same
commit (run record ``route_band``, fourth pass), to the last digit: the
ECO's router passes, setup -6.6922 ns on 351 endpoints, hold +0.000862 ns,
and the clock targets. The verdict line::

   SIGNOFF OPEN pelite_bpc (not signed off): 25 passed; open: slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone that stands alone, which has no copy
of the locked limits beside it. The open checks are those listed in
``signoff/pending``. ``signoff run --release`` was not run, since the
sign-off does not pass.

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``check-scan``)
     - PASS, 1,247 shift cycles at 40 ns through eight chains of 834 to
       991 flops
   * - four-state (``check-fourstate``)
     - PASS
   * - clock targets (``check-clock``)
     - FAIL on the tree's and the final database (``clk_smp`` 3.776 and
       5.061 ns at ss, skew 0.798 and 2.029 ns); hold buffers 709 cells,
       1.61% on the final layout
   * - floorplan (``check-floorplan``)
     - printed "Floorplan check passed" after an OPEN line for utilization
       (51.6%), because commit d9e7e6e had listed that miss under
       ``utilization`` in ``signoff/pending``. Commit 96960b1 takes the row
       out and ends such a check as open, not passed; the same database then
       fails the check (FLW-0950)
   * - proofs (``check-proofs``)
     - PASS: M1 in 6 min 0 s and M2 in 10 min 30 s of abc pdr
