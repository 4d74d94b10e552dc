Placement by sample slices (rejected)
=====================================

Runs ``place_slice1`` to ``place_slice5`` tested the next step that
``place_spine`` named: fence the coder's 64 sample slices (block buffer
bits, magnitude, the lanes' plane bits, and the logic that feeds only
them) into x-ranges along the spine during global placement, so that only
the read data, the write data and the plane gather cross the middle. The
fences were removed before repair, as in ``place_corner``. The scripts
stay out of the repository, since no run was kept.

Two tool workarounds were needed. Global placement counted every
placement blockage of the core against each fence (GPL-0305, diverged), so
the blockages were held in one extra region during global placement, and
timing-driven placement kept its repair buffers inside the fences unless
``GPL_KEEP_OVERFLOW = 0``.

.. list-table:: Nets across cuts at 400 to 2,100 um, and global route at placement
   :header-rows: 1

   * - Run
     - Constraint
     - Cuts
     - Overflow
     - Setup (ns)
   * - place_spine
     - none
     - 332 532 812 869 831 751 430
     - 51,121
     - +0.207
   * - place_slice1
     - 8 fences by pair offset, logic by its loads
     - 641 901 1147 1306 1324 1197 816
     - 180,238
     - -5.94
   * - place_slice3
     - 8 fences by pair offset, 11,233 cells
     - 603 938 1176 1145 823 781 629
     - 135,555
     - -12.24
   * - place_slice4
     - 64 sample columns (wirelength-driven)
     - 507 1165 1464 1568 1372 1041 396
     - 260,928
     - -3.78
   * - place_slice5
     - pair offsets in bit-reversed order, rotator stages in strips
     - 512 902 1132 1191 1016 679 473
     - 122,254
     - -15.12

Every fenced placement was worse than the free one. The cause is the
netlist. Synthesis built the read rotator as a shifter shared between
pair offsets (of its 1,964 cells, 690 serve two offsets, 702 serve four
and 20 serve all eight), and the exponent's OR tree is reduced in sample
order. The rotator wants offsets o and o+4 side by side, and the OR tree
wants o and o+1, so no order of whole slices suits both. The plane select
of the step control is broadcast to all 64 samples and became a buffer
chain along the spine.

A placement by slices can only work on a coder whose structure is sliced
too: eight independent read multiplexers, one for each pair offset, an OR
chained in slice order, and a balanced tree for the plane selects. That is
an RTL change under the freeze, and design review L1 is its reason. No
clock tree, routing or repair was run on these placements.
