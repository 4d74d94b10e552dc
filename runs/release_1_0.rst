Release run, band layout
========================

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
