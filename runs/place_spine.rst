Spine floorplan at 46%: the spine cannot carry its wires
=========================================================

Run ``place_spine`` placed the three-lane netlist on the spine floorplan
with the die sized for the growth that placement adds
(``REPAIR_ALLOWANCE = 0.23``), the met4 straps taken out of the strips
above the north banks (the PDN-0179 of ``place_allowance``) and a global
placement density of 0.46, down from 0.63. Placement met its targets:

.. list-table::
   :header-rows: 1

   * - Item
     - place_lanes3
     - place_spine
   * - Die (um)
     - 2572.78 x 1283.84
     - 2627.06 x 1319.20
   * - Spine (um)
     - 135.5
     - 176.9
   * - Utilization outside macros and keep-outs
     - 56.7%
     - 46.9%
   * - Setup at placement, ss (ns)
     - +0.465
     - +0.207
   * - Global route overflow, adjustments 0.2 / 0.2 / 0.05
     - 106,416 (after the tree)
     - 51,121 (placement), 75,374 (after the tree)
   * - The same with no adjustment at all
     -
     - 24,887 (placement)

The router still overflowed, and two more placements on the same floorplan
did not help. Routability-driven placement (``GPL_ROUTABILITY_DRIVEN = 1``)
could not reach its target and reverted to its least congested snapshot,
which overflowed by 75,646 with 5.62 m of wire against 4.60 m. Placement
without timing-driven mode spread the logic no better and missed setup by
4.5 ns.

The overflow is not local density. The spine holds cells at 53 to 58%,
which routes elsewhere. What it cannot hold is the number of nets that
run along it. We counted the nets whose pins lie on both sides of a
north-south cut through the spine::

   cut at x =   400   700  1000  1300  1600  1900  2200 um
   nets       332   532   812   869   831   751   430

The spine is 177 um tall, or 25.6 routing cells of 6.9 um. With met1 and
met3 as its only horizontal layers it offers about 660 horizontal tracks
at the adjustments used (about 770 with none), so every cut from 1,000 to
1,900 um is over capacity before a single local wire is counted. At the
middle cut the nets were, by the registers they join:

.. list-table:: Nets across the cut at x = 1,300 um
   :header-rows: 1

   * - From, to
     - Nets
   * - block buffer to magnitude register (sign-magnitude)
     - 135, and 150 more with one end unnamed logic
   * - SRAM read data and write data
     - 240
   * - magnitude register to the plane lanes
     - 93
   * - other and unnamed logic
     - 250

Even a perfect bit-sliced placement would leave the read data broadcast
to the block buffer (256 bits), the write data (about 150) and the plane
gather of three lanes (192) across the middle, about 600 nets for 660
tracks. A 1,024-bit pipeline of block buffer, magnitudes and lane
multiplexers needs a region whose cross-section is several times the
spine's.

The fix is in the floorplan. At a 2:1 outline and 46% utilization the
core is about 1,297 um tall, and a north row of upright banks (416.5 um)
and a south row of turned banks (683.1 um) leave the spine its 170 to
180 um whatever the die width. Moving one bank out of the south row to
the southeast corner, upright with its data edge facing north, frees an
east region of about 408 x 863 um, and the coder and the FIFO can sit
there as a block. That is run ``place_corner``.

Not done in this run: the clock tree on this placement was built but not
routed, and nothing here was detail-routed.
