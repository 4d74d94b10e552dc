Corner bank and coder fence (rejected)
======================================

Runs ``place_corner`` and ``place_fence`` tried the floorplan fix that
``place_spine`` pointed to. One bank left the south row for the southeast
corner, upright with its data edge facing north, which freed an east region
of 408 x 863 um above it. The die stayed at 2:1 and 46% (2629.82 x
1316.48 um, spine 170.0 um). Neither run was kept, and the scripts of both
stay out of the repository.

In ``place_corner`` the placer was free. It left the coder along the spine
as before and filled the east region with the FIFO:

::

   cut at x =   400   700  1000  1300  1600  1900  2100 um
   nets       375   407   774   896   914   828   431

   Total  837847  486788  58.10%  18 / 16 / 49899     (global route at placement)

In ``place_fence`` the coder's registers, the combinational cells that feed
only them, and the framer were fenced into the east region during global
placement (29,466 cells, 221,048 um2, 47% of the fence). Placement then
pulled the FIFO's read multiplexer into the fence with the framer, and
2,048 FIFO entry outputs crossed its edge:

::

   cut at x =  1000  1300  1600  1900  2100 um
   nets      1022  1780  2712  3487  1644

Even inside the fence the cut at 2,100 um carried 1,644 nets against about
1,600 tracks across the 428 um of the region's height. The coder's own
cross-section is of the order of the region's capacity at 46%, so a fence
alone cannot make it route, and the global route of this placement was
stopped at its eighth congestion pass with the overflow still rising.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Setup at placement, ss (ns)
     - Overflow at placement
   * - place_spine
     - spine, five turned banks
     - +0.207
     - 51,121
   * - place_corner
     - corner bank, free placement
     - +0.286
     - 49,899
   * - place_fence
     - corner bank, coder fenced
     - -11.57 (FIFO to framer, 6.3 ns on one o21ai_0 before repair)
     - not finished, over 50,000

We kept the spine floorplan of the specification. The three attempts of
``place_spine`` and this record (density, routability-driven placement, the
corner bank with and without a fence) all missed, so the overflow stays
open with its best figure, and the rest of the flow is run on the spine to
measure every other miss.

What is left to try is in the coder, not the floorplan. Each of the 64
samples is a slice (block buffer bits, magnitude, the lanes' plane
multiplexers), and only the read data, the write data and the plane
gather (about 600 nets) have to cross the spine. A placement by slices,
or a coder that shifts its magnitudes instead of selecting planes with
16:1 multiplexers, would bring the cut near that figure.
