First full pass to GDS and sign-off (spine floorplan)
=====================================================

Run ``route_spine`` took the placement of ``place_spine`` through the
designed ``clk_smp`` tree, global and detailed routing, fill and GDS, and
then through ``make signoff``: a complete ``signoff run`` in func and shift
at ss, tt and ff, and the own checks on the final database. It was made at
commit a9f7e81 for the flow and 8075f04 for the sign-off (the stages in
between changed no input of the layout), with ``NUM_CORES = 8``.

.. image:: route_spine.png
   :width: 100%

The picture shows the metal layers and the macros' outlines of the GDS.
The spine and the east column are solid with wire, and wires run onto the
banks' edges where the overflowed route crosses them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Clock tree and repair
     - setup +0.03 ns, hold +0.05 ns (placement parasitics, both corners)
     - 3 minutes
   * - Global route, five congestion passes
     - overflow 71,657 (met1 69%, met2 73% used), 4.56 m of wire; setup
       -2.83 ns (clk_smp control paths), hold -0.16 ns
     - 12 minutes
   * - Detailed route, three passes
     - 343,808, then 287,432 and 287,901 violations
     - 56 minutes
   * - Fill, final report, GDS
     -
     - 4 minutes
   * - ``signoff run``
     - SIGNOFF FAIL: 19 checks passed; failed power, ir, lvs, parasitics,
       clocks, electrical; open routing, antenna, drc, slack
     - about 15 minutes at ``-j 8``

The sign-off verdict, from its last line::

   SIGNOFF FAIL pelite_bpc (not signed off): 19 passed; failed: power, ir, lvs,
   parasitics, clocks, electrical; open: routing, antenna, drc, slack; not
   applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants (27 of 30 and 20 of 20),
gatesim (the bench on the synthesized and the final netlist), size,
equivalence, the RTL check, structure, crossings, placement, macros, grid,
corners, constrained, sdc, exceptions and goals.

Timing by mode and corner
-------------------------

Worst slack from the ``slack`` check (ns, extracted parasitics, 5% OCV).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst hold endpoint
   * - func, ss
     - -5.931 (1,960 endpoints)
     - -0.306 (30)
     - ``quarters[3].quarter_data[151]`` scan input
   * - func, tt
     - +1.569
     - -0.269 (131)
     - ``quarters[3].quarter_data[9]`` scan input
   * - func, ff
     - +2.667
     - -0.192 (177)
     - ``bank2.address[8]`` scan input
   * - shift, ss
     - +13.755
     - -0.402 (32)
     - ``bank6.data[23]`` from ``scan_in[1]``
   * - shift, tt
     - +16.021
     - -0.317 (131)
     - ``bank6.data[23]`` from ``scan_in[1]``
   * - shift, ff
     - +17.087
     - -0.200 (175)
     - ``bank6.data[23]`` from ``scan_in[1]``

The worst setup path runs from ``u_descriptor_queue.read_pointer[1]`` to
``u_coder.u_sequencer.record_floor[3]``, a control path that the
congested route sends round the spine. No repair ran after routing, since
repair on a route with this many shorts would judge wires that are not
there. The hold misses sit on scan inputs of registers whose clock leaf
arrives late on the detoured tree.

Clock tree
----------

From ``make check-clock`` on ``6_final.odb`` (own check, extracted
parasitics, one session per mode and corner), against the figures right
after the tree (``4_cts.odb``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - clk_smp insertion / skew, tree
     - clk_smp insertion / skew, routed
     - clk_lnk insertion / skew, routed
   * - func, ss
     - 3.471 / 0.626
     - 4.819 / 2.012
     - 1.946 / 0.121
   * - func, tt
     - 2.047 / 0.418
     - 2.907 / 1.325
     - 1.087 / 0.077
   * - func, ff
     - 1.448 / 0.328
     - 1.944 / 0.873
     - 0.715 / 0.055
   * - shift, ss
     - 3.765 / 0.626
     - 5.231 / 2.012
     - 2.368 / 0.121

The latest routed sink is ``u_bank_array.bank0.address[5]`` at the far
west end. Hold buffers are 153 cells, 0.36% of the cell area (limit 8%).
In shift mode the hold between the trees, reported on its own, is +1.493
ns (clk_smp to clk_lnk) and +1.511 ns (back) at ss, +0.512 and +0.396 ns at
ff. SRAM input hold at ss is +0.364 ns at the least (bank4), an estimate
on the typical view. Clock latency at the port registers at ss: s_axis
3.40 to 3.65 ns, m_axis 1.83 to 1.95 ns.

Other own checks on the final database: scan shift through all eight
chains passed (1,247 shift cycles, no wrong bit), the four-state run
passed, and utilization is 48.0% against 46% (the tree and hold buffers
added 1.1 points to placement's 46.9%), just over the 2-point band.

Rebuild from a clean checkout
-----------------------------

``make signoff`` was run again in a fresh clone of commit 1bd6bdc, with an
empty build folder, after the scan port buffers lost the brackets in their
names. Synthesis, placement, the tree and the routing came out the same
(343,808 violations after the first pass, the same worst paths), and the
sign-off run now measured power and IR drop::

   SIGNOFF FAIL pelite_bpc (not signed off): 21 passed; failed: lvs, clocks,
   electrical; open: routing, antenna, drc, slack; not applicable: lock,
   frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power, workload at tt
     - 106.9 mW (SRAMs 65.9, internal 35.7, switching 23.1, clock 8.3)
   * - Static drop, VDD / VSS
     - 13.8 mV (0.77%) / 14.2 mV (0.79%), limit 3%, at the SRAMs of bank7
       and bank5
   * - Parasitics
     - every loaded net extracted
   * - Hold in shift, ss / tt / ff
     - -0.306 / -0.269 / -0.192 ns, the same paths as in func

The drop is an estimate: the SRAMs' power is what their typical Liberty and
the 6 mW a bank give, and the supplies are fed over all met5 pin shapes.
The lock check printed N/A there because the clone has no locked limits
beside it. The shift-mode hold misses from ``scan_in[1]`` in the table above came
from that port's missing parasitics and are gone in the rebuild. The lvs,
clocks and electrical items failed instead of standing
open only because their pending rows were written after that checkout.

Cause and what is next
----------------------

Everything that fails here follows from the spine's routing capacity
(design review L1, ``place_spine.rst``): the shorts and spacing faults of
routing, DRC and LVS, the detoured clock nets that break the clock-slew bar
and the skew, and the long control paths that miss setup at ss. Power and
IR drop could not run in the first sign-off because the scan port buffers
had brackets in their names, which the netlist and SPEF writers escape
differently. The rebuild with the names fixed measured both.

Not done in this run: antenna repair, repair after routing, and ECO. None
of them is worth making before the global route has no overflow.
