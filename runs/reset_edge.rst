Reset on a clock edge and the SRAM read path at ss
==================================================

This run lays out the RTL of commit 3be7d31 with the constraints and
post-tree script of commit 1e7de53, on the balanced ``clk_smp`` tree of run
balanced_tree. Two changes make it:

- ``rst_smp_n`` clears the smp side just after a ``clk_smp`` edge, and
  only ``s_axis_tready`` at once (``rtl/pelite_reset_sync_edge.v``). Before,
  an assertion a few hundred picoseconds before an edge at which the packer
  wrote FIFO entry ``p`` cleared the flush, request and packer registers at
  once, and their new values reached the write pointer, its Gray copy and
  entry ``p``'s clock gate and data, which the reset does not clear, just
  before the edge. The pointer could advance over an unwritten entry, or
  the entry take a half-cleared word; with the request 6 to 8 ns slower
  across the crossing than the pointer (inside the 8 ns bound), the link
  read that entry.
- The SRAM's delays at ss are derated by 2.2 instead of 1.10 (the
  specification, section Timing budgets): the kit's cells slow down from
  tt to ss, 1.60 V, 100 C by up to 2.08 (``nand2_1`` falling; a flop's
  clock to output 1.79 to 1.95) at 0.01 to 0.05 pF, times 1.05 of OCV. The
  typical access of 0.529 ns is then 1.16 ns at ss, 0.58 ns more than
  before. Each bank's ``clk0`` leaf now lands at the earliest register
  arrival of the tree instead of its slice's mean, so that ``clk0`` leads
  the block buffer.

Every stage ran at 8 threads from an empty build folder.

RTL checks
----------

On commit 3be7d31:

- Reset race testbench (``scripts/reset_race.sh``, ten seeds, Verilator):
  10 of 10 seeds fail on the RTL of commit 4c68289 with a stale word at a
  frame start (seed 1: "mismatch at a frame start: expected the header of
  record 2 ..., 00000002030108a5; seen 844229122b03880c", at 38,216.7 ns),
  and 10 of 10 pass on this RTL, with 0 edges in the race window. With the
  mix that changes nothing (``+race_mix=none``), the old RTL passes seeds 1
  to 3 with 40 edges in the window, so the failures come from the modelled
  race.
- ``signoff run --only design,bench,coverage,mutants`` (4 cores): design
  and bench pass (12 runs, 768 blocks of the workload, no stall cycle, in
  13,141 ``clk_smp`` cycles); coverage 100% of lines and of branches;
  mutants 93.3% of all (28 of 30) and 100% of control logic, the same two
  survivors as before (the packer's first-step room test stuck at 1, the
  ingest's ``filling`` without its reset), which the proofs cover.
  Equivalence needs the final netlist and runs with the sign-off.
- Four-state simulation (``make check-fourstate``): FOURSTATE PASS.
- Proof of the ingest's zero-fill flag (``tests/formal/ingest_fill_reset.sby``,
  the ready flop's reset a free input): PASS in about 6 minutes.
- Floorplan check on the placed design: utilization 47.0%, passed.

Tree stage and global route
---------------------------

Read with the clock-target script (func; placement estimate after the
tree, the router's guides after global routing). The read path is the worst
setup path through any ``dout0`` pin (est.).

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_smp at ss, earliest to latest (skew)
     - Skew tt / ff
     - SRAM read path, ss
     - Flow's worst setup
   * - after the tree (4_cts)
     - 2.988 to 3.497 ns (0.509)
     - 0.268 / 0.189
     - -0.044 ns
     - -0.02 ns
   * - global route (5_1_grt)
     - 3.043 to 3.522 ns (0.479)
     - not read
     - -0.099 ns
     - -0.10 ns, TNS -0.78 ns

At placement, with ideal clocks, the read path read -0.447 ns at ss: bank
7's ``dout0[30]`` at (2,202, 187) um reached the block buffer at about
(1,000, 630) um through nine repeaters, six of them ``buf_6`` 87 um apart
at about 0.23 ns each, then four gates of the rotator and a ``buf_2``
driving four quarter registers (setup 0.51 ns on ``sdfxtp_1``). The repair
after the tree removed 25 of those repeaters and resized 59 gates and took
the flow's estimate to +0.002 ns before legalization.

The post-tree script put the ``clk0`` pins at 2.930 to 3.106 ns at ss
against the earliest register's 2.924 ns (lines FLW-0949). A first build
chose ``clkbuf_16`` for three banks, 3 to 6 ps earlier than ``clkbuf_8``,
and one of them overlapped a tap cell after legalization (DPL-0033), so
the choice is among ``clkbuf_8`` and smaller.

Global route: overflow 92 (met2 77), against 105 in run balanced_tree;
1,644, 335 and 89 diodes in three antenna rounds, 9 nets left for the
detailed router.

Detailed route
--------------

``make build/flow/stamps/drt.done`` (8 threads) started at 16:01 on the
global route above. The violation counts after iterations 0 to 38 were
62,022, 47,768, 43,947, 20,085, 10,115, 6,770, 5,009, 4,221, 3,261, 2,643,
1,434, 1,097, 957, 831, 806, 645, 432, 693, 362, 253, 194, 185, 173, 173,
152, 152, 152, 150, 129, 117, 117, 101, 100, 100, 81, 48, 46, 46 and 46
(20:19), 39 iterations in 4 h 18 min, against 30 iterations to 0 in 1 h 50
min in run balanced_tree; a CI run at low priority shared the machine from
16:23 to 16:39. The route had not ended when this record was written, and
it stops with the session, so its antenna rounds, the ECO, the final layout
and the sign-off are still to run.

Read path on the global route
-----------------------------

The latest read path on the global route (-0.099 ns at ss, est.) starts at
bank 3's ``clk0`` at 3.318 ns, behind a ``clkbuf_2`` leaf on a first-level
``clkinv_8`` with 23 loads (0.551 ns, slew 0.446 ns); the post-tree
script had estimated that pin at 3.106 ns. The capturing register, quarter
0 of the block buffer, is clocked at 2.843 ns through tap 1, so there
``clk0`` trails by 0.475 ns instead of leading. Its data path ends in an
``a21oi_1`` (0.585 ns, slew 0.631 ns) and a ``buf_2`` that drives the same
bit of all four quarters (0.653 ns). The ECO's sizing can take most of the
last two; a ``clk0`` leaf on a first-level driver of its own, with the
choice judged on the router's guides, is the tree-stage change that would
give the lead that the post-tree script intended.
