Pelite-BPC design review
========================

Before design work started, the architecture was reviewed by reviewers who
had taken no part in it and who worked from the requirements and the
architecture alone. They worked concrete cases through it step by step
(area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power networks, and the design's own hazards) and
reported only faults that they could show, each with its failing case. The
architecture was corrected after findings R1 to R11. A second review then
worked cases C1 to C5 through the corrected architecture. Each of them
held, and each is fixed in the Pelite-BPC specification.

Later work that changes the architecture gets the same review, and its
findings are added here. The floorplan change (F1 to F5) and the clock
tree change (section Clock tree change) were reviewed that way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Reads started as soon as a row was written. With worst-case data
       the packer takes 9.6 cycles a block and the link 15.4, against the
       lanes' 5, so a later channel's read landed in a block-buffer
       quarter that was still in use.
     - high
     - Flow control runs back from the FIFO, and a read credit starts a
       block's reads only when the block buffer is free and the block's
       first word can reach the FIFO in time.
     - workload run with every output word checked, random runs with
       ``m_axis_tready`` low in stretches
   * - R2
     - The time from a block's last read to its first FIFO word reached 11
       cycles with two worst blocks back to back, and 17 with the FIFO
       full, against the limit of 10.
     - high
     - The read credit makes the bound an invariant.
     - RTL assertion on every block in every run
   * - R3
     - A record of 512 samples followed by records of 64 held the input
       for about 280 cycles, because the short records needed a ping-pong
       half that the long one had not yet freed.
     - high
     - Each channel's memory is a ring of 16 block rows, freed a row at a
       time.
     - workload run with its change from 512 to 64, ``stall_cycles`` = 0
   * - R4
     - A reset of one domain cleared the other side asynchronously, so
       ``m_axis_tvalid`` could fall away from a ``clk_lnk`` edge and
       ``s_axis_tready`` could change in mid-cycle.
     - high
     - Each reset clears only its own domain. The other domain gets a
       synchronized flush request and answers with an acknowledge.
     - reset_smp, reset_lnk and reset_both runs
   * - R5
     - A configuration change reached a record that was still being
       coded, whose blocks were then coded with settings that its header
       did not show.
     - high
     - Record descriptors carry each record's settings.
     - config run
   * - R6
     - First and last flags that disagreed with the configured length
       deadlocked the input two records later, or ran the write address
       into the next channel.
     - medium
     - The configured length defines the record. Missing beats are filled
       with zeros, and status bits report the case.
     - framing run
   * - R7
     - All-zero rows left a partial word waiting for later blocks, past
       the latency bound.
     - medium
     - Pad bytes follow a header-only block. The rule depends on the data
       alone, so the output stays deterministic.
     - zeros run under the latency assertion
   * - R8
     - The three-by-three bank grid could not reach 46% utilization.
     - high
     - The spine floorplan, with three banks in the north row and five
       turned banks in the south row.
     - first placed run, utilization by the project's own script
   * - R9
     - Keep-out channels put the SRAM pins beyond the reach of any cell,
       because ``dout0`` may drive only 27.6 fF and the address pins need
       40 ps edges.
     - high
     - Placement rows run along each active macro edge. Pins that no cell
       can meet are listed with a reason.
     - placed and routed runs, electrical checks on every SRAM pin; the
       sign-off of run route_band, seventh pass with the ECO rounds, finds
       no SRAM pin over its limit (read-data buffers and tie cells moved
       to their pins by the ECO)
   * - R10
     - A reset of ``clk_lnk`` alone in mid-frame let the smp side carry on
       with its record, so the link received words with no header.
     - medium
     - The lnk-side flush makes the smp side abandon its records, and the
       framer starts only on a header.
     - reset_lnk run
   * - R11
     - In shift mode, functional paths between the two trees are
       hold-checked against the difference between the trees.
     - medium
     - None in the design. The 8% hold-buffer budget covers both modes,
       and these paths are reported on their own.
     - shift-mode hold report by corner, from the first full layout pass
   * - C1
     - An early first flag left the old record open for ever, and the
       second first flag was dropped as well.
     - high
     - The early first flag fills the open record with zeros and closes
       it with status ``cut``. Its beat waits in a holding register and
       starts the next record.
     - framing run
   * - C2
     - A reset of ``clk_smp`` alone could send a stale FIFO word, even an
       old valid trailer, because the write pointer's new value could
       cross before the flush request.
     - high
     - The write pointer and the entries are outside ``rst_smp_n`` and are
       cleared inside the handshake, after the link side stops reading.
       Each pointer change comes a cycle before its handshake edge, within
       the 8 ns bound. ``rst_smp_n`` clears the smp side just after a
       ``clk_smp`` edge, so its assertion cannot reach the pointer or an
       entry through the cleared flush, request and packer registers just
       before an edge (``s_axis_tready`` alone falls at once).
     - reset_smp and reset_both runs; the reset_race run, which lets each
       register outside the reset take its old or new input at the edge
       after an assertion between edges and lets the link see the pointer
       a ``clk_lnk`` edge before the request. It failed on the RTL that
       asserted the reset at once.
   * - C3
     - The workload passed a coder slower than the link, because eight
       records hide a lag of about 115 cycles.
     - medium
     - The workload run fails when the delay from a record's last beat to
       its trailer keeps growing at a constant length, for 512 and for 64.
     - workload run
   * - C4
     - The half-cycle SRAM read path was timed with an assumed 50% duty
       cycle.
     - high
     - ``clk_smp`` is high for 45% to 55% of its period, and the
       functional constraints put the falling edge at 6.875 ns, which
       leaves a low time of 5.625 ns.
     - func-mode setup at the slow corner
   * - C5
     - Configuration beats could be discarded while the ingest waited for
       a first flag.
     - medium
     - Configuration beats are decoded whenever they are accepted, and
       only sample beats are dropped.
     - config run

The bench runs in the last column pass (see the Verification section of
the Pelite-BPC specification). C4 holds at placement with +0.207 ns on the
half-cycle read path (run place_spine). R8, R9 and R11 wait for a routed
layout without overflow.

Layout work found one more fault of the architecture, L1. It was worked
through the same way, with its failing case counted on the placed design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - The spine is what the 2:1 outline at 46% leaves between the bank
       rows, 177 um, or about 660 horizontal tracks on met1 and met3. The
       placed design has 812 to 869 nets across each north-south cut
       through its middle, mostly the coder's 1,024-bit pipeline and the
       SRAM data, so global routing overflows (51,121 at placement).
     - high
     - Closed by the band floorplan. A lower placement density,
       routability-driven placement, a corner bank with the coder fenced
       into the freed east region, and a placement by sample slices each
       missed on the spine (runs place_spine, place_corner and
       place_slices). The banks now stand upright in both rows and face a
       band about 438 um tall, with the other two banks turned at the
       northwest and southeast corners. The sliced coder held in reserve
       was not needed, and the RTL stays at its freeze.
     - run place_band, in which no north-south cut needs more than 57% of
       its tracks (976 nets at x = 1,000 um), and the global route of run
       route_band, which ends with 49 cells one track over capacity
       against 71,657 overflow on the spine; the fourth pass of route_band
       routes to zero violations and passes the sign-off's routing, DRC
       and LVS, though long nets still detour out of the band (setup
       -0.526 ns at ss after the sizing ECO on the fourth pass); the
       seventh pass with the four ECO rounds is signed off (SIGNOFF PASS
       at commit 5c8b695: +0.172 ns of setup at ss, no slew or
       capacitance pin over; run record route_band)

The floorplan change from the spine to the band was reviewed against the
requirements and the architecture for faults against the budgets and the
geometry. Its findings are F1 to F5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A turned bank's met4 ring sides run east to west, parallel to the
       met5 straps, and a 1.6 um strap joins one only if its centre falls
       within about 0.07 um of it. At the chip's pitch NW and SE would be
       left without supply, which fails the unconnected-supply check and
       LVS.
     - high
     - Each turned bank gets met5 straps of its own over its ring sides,
       ground at its south end and power at its north end, from the core
       edge behind it across the channel beside it. Regular straps within
       2.4 um of them are cut.
     - grid and macros checks of sign-off on the band layout
   * - F2
     - The first draft of the band floorplan put ``clk_smp`` 437 um down
       the east edge, not at the northeast corner where the clock
       generator's wire arrives. From the corner,
       with the south banks mirrored (``clk0`` on their west edges), the
       farthest sinks are 3.4 to 3.5 mm of wire away, longer than on the
       spine, whose tree gave 3.47 ns at ss against the 3.5 ns limit.
     - high
     - ``clk_smp`` and ``scan_clk`` enter at the top of the east edge and
       run down N3's back clearance to the root cells at the band's
       northeast corner. The south banks are turned R180, so that their
       ``clk0`` pins face east.
     - clock-target script at every corner on the first tree of the band
       floorplan, and on the final layout
   * - F3
     - The requirements share the IR-drop limit between the levels of the
       chip, since their drops add, and the architecture gives the block
       the whole 3%.
     - none
     - No change. The block is a single level, so the 3% per rail is its
       own target, and its measured figure is handed over for the chip
       top to add to its own.
     - IR check of every full sign-off run
   * - F4
     - The read budget was worked out for the spine. In the band the
       farthest ``dout0`` pins (NW, N3 and S1) are about 1.4 mm from the
       block buffer in mid-band, and the low phase at 55% duty leaves
       about 4.4 to 4.5 ns for that wire and the 8:1 rotator, with about
       1 ns to spare at ss (est.). A block-buffer clock that leads the far
       banks' ``clk0`` takes its lead off that margin, and the budget did
       not count it.
     - medium
     - The budget is restated at 55% duty with the far banks' distance,
       and the block buffer's tap must not lead the far banks' ``clk0``.
     - setup at ss on the SRAM read paths, by bank, in the placed and
       routed runs
   * - F5
     - The west edge under NW leaves about 170 um for the input stream,
       and its 133 pins at the pin placer's default of every second met3
       track need about 181 um.
     - low
     - The input pins take adjacent met3 tracks.
     - floorplan check (pin sides) in CI

Clock tree change
-----------------

Release 1.0 passes the sign-off command, but its ``clk_smp`` tree reached
4.633 ns of insertion delay and 1.646 ns of skew at ss (0.948 ns at tt)
against 3.5 ns and 0.6 ns. Every tree tried on the band kept the same
shape: a root mux with 15 loads, four ``clkbuf_16`` stages each driving 0.3
to 0.45 pF, leaves clustered by count, near taps padded with delay stages,
and trunk nets that the global route sent around the band. The architecture
therefore gained a balanced tree fed from the middle of the band, and that
change was reviewed once more against the requirements and the architecture
alone, for faults against the budgets and at mode changes. Its findings
reuse the IDs C1 to C5 of the second review above, so they are cited with
this section's name.

Run balanced_tree builds the new tree. Its tree stage and global route are
measured, and its routed layout is not yet. The clock-target script is
``scripts/clock_targets.tcl`` (``make check-clock``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The insertion budget did not close. The corner is about 1.96 mm from
       the band's centre, not 1.75 mm, and the far taps about 3.1 mm of
       wire from the pin. East-west wires are on met3 (0.215 pF/mm), and
       the budget left out the port buffer. Worked stage by stage from the
       kit's ss tables, the far leaves reach 3.27 ns behind a buffer leaf
       and 3.50 ns behind a gate copy, before coupling and the 5% derate.
     - high
     - The ``clk_smp`` port drives only the root, so it has no buffer of
       its own. The root is a NAND pair (``nand2_4`` into ``nand2_8``,
       select from ``test_mode``), an RTL change under the freeze in commit
       c0b293c (``rtl/pelite_clock_select.v``). Gate copies are capped
       (C2). The budget is restated with every stage of the 3.1 mm path,
       2.94 to 3.05 ns at ss (est.), and the tree must reach at most 3.2 ns
       with 0.45 ns of skew at ss at the tree stage and 3.35 ns with 0.5 ns
       at global route.
     - run balanced_tree, clock-target script: missed at the tree stage in
       three attempts (best 3.436 ns, skew 0.477 ns at ss) and at global
       route (3.562 ns, skew 0.473 ns), with the latest path's stages
       against the budget table in the run record (the NAND pair and the
       first level in the output FIFO's slices are over it). Routed
       before the ECO it reads 3.641, 2.032 and 1.358 ns at ss, tt and ff
       with skews of 0.553, 0.286 and 0.183 ns. Run tap_leaf's final
       layout (the same tree with the ``clk0`` leaves of C4, two ECO
       rounds and the last ECO stage) reads 3.535, 2.001 and 1.355 ns
       with skews of 0.547, 0.305 and 0.218 ns, so skew is met and the
       insertion at ss is 0.035 ns over. Open at ss, in
       ``signoff/pending``.
   * - C2
     - A gate copy with 16 clock pins and 0.27 mm of wire gives a 0.22 ns
       edge at tt, against the sign-off's 150 ps at register clock pins, on
       about 4,300 gated flops.
     - high
     - A gate copy drives at most 8 clock pins and 0.045 pF (0.13 ns at
       tt, est.). It is about 0.1 ns slower than a buffer leaf at ss, which
       the skew budget carries.
     - run balanced_tree, clock-target script by sink kind: gate copies'
       edges at most 0.143 ns at tt on the global route (0.184 ns with
       copies spread over 80 um, which was not taken), and 0.154 ns at tt
       on the routed layout before the ECO, behind a copy with three pins
       and 0.054 pF of routed wire. The tree stage's sets stop
       halving below four registers, so a copy of two or three registers
       stood 122 to 233 um from one of them on run tap_leaf; the last ECO stage
       (``flow/eco_final.tcl``) puts a new copy beside each register over
       120 um from its copy (6 copies on run tap_leaf). On run tap_leaf's
       final layout the sign-off's clock slew check reads 138.75 ps at
       tt (sign-off passed).
   * - C3
     - The SRAM launches ``dout0`` on the falling edge, and a ``mux2_8``
       root falls 0.3 ns slower than it rises at ss, so the low phase at
       ``clk0`` shrinks to about 5.3 ns. The read budget also carried no
       derate.
     - medium
     - The NAND-pair root has alike rising and falling edges (commit
       c0b293c, ``rtl/pelite_clock_select.v``). The read budget subtracts
       the fall-rise difference and about 0.3 ns of derate, which leaves
       about 0.7 ns of margin at ss (est.).
     - proof that the new select equals the old mux's function
       (``tests/formal/clock_select_function.sby``); on run tap_leaf's final
       layout the worst SRAM read path at ss, with the access at 2.2 times
       the typical view, has +0.071 ns (est., clock-target script).
   * - C4
     - A ``clk0`` leaf fed straight from an inverting tap has one stage
       fewer than the flops on the same tap, and leads them by 0.55 to
       0.63 ns at ss.
     - medium
     - Each ``clk0`` leaf hangs on a first-level driver of its own on
       the tap nearest the bank (on a shared first-level driver, bank 3's
       leaf was later than the earliest register with every size). It
       was first sized to match its slice's mean register arrival within
       about 0.05 ns at ss; once the read path was timed with the access
       at ss taken at 2.2 times the typical view, it is sized to land at
       the earliest register arrival of the tree, and not before it, so
       that ``clk0`` leads the block buffer within the registers' spread.
     - run balanced_tree: the post-tree script puts each bank's ``clk0``
       within 0.048 ns of its slice's mean register arrival at ss (flow
       estimate, lines FLW-0949), and the clock-target script reads SRAM
       input hold of +0.225 ns at ss and +0.068 ns at ff on the global
       route (est.). Run tap_leaf: the ECO's first step sized each leaf
       again on the extraction, and on the final layout SRAM input hold at
       ss is +0.544 ns at least (est.) and the read path +0.071 ns (est.),
       clock-target script.
   * - C5
     - The 20 µm corner strip is 10 µm of core margin without rows and
       N3's 10 µm back clearance, a keep-out, so root cells placed there
       would be legalized about 430 µm south.
     - low
     - The root stays at the northeast corner of the band's east end, and
       both clock wires run down the strip on met4 without cells (0.35 ns
       from the chip's ``clkbuf_8``, est.).
     - run balanced_tree: the root cells sit at the band's northeast
       corner, and the pin wire takes 0.205 to 0.229 ns at ss on the
       clock-target script's latest paths. The routed wire's layer is
       still to be read.

The same review found no fault in the met4 and ``clkinv_16`` figures of the
architecture against the kit, the clock slew of buffer leaves at tt, the
worst slew in the tree at ss (about 0.36 ns against 0.75 ns), the routing
room for double-spaced trunk nets (about 5% of met3 and met4 in the band),
the lockup latches in shift mode (20 ns against 1 to 2 ns between the
trees), gate copies in shift mode (held open by ``scan_en``), the static
clock select, SRAM input hold once C4 is fixed (an estimate on the typical
model), and utilization on the placed design. Whether a netlist with copied
gates passes equivalence could not be shown either way without a run. The
sign-off's equivalence check (``--only equiv``) passed on the tree-stage
database of run balanced_tree (build t4, copies included), in a scratch
folder with that database in place of the final one. It runs again on the
final layout.

Mutants that no test reaches
----------------------------

Two of the mutants that sign-off draws survive the testbench. Each was
worked through like a finding, to see whether its condition can arise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Mutant
     - Result
     - Covered by
   * - M1
     - The ingest's zero-fill flag (``filling``) without its reset
     - Cannot arise. The flush register, set by the same reset, clears
       the flag at the first clock edge and masks it until then. Proved
       for the ingest and the write stage, whose outputs are the same with
       and without the reset in every cycle.
     - ``make check-proofs`` (abc pdr from a start of zeros)
   * - M2
     - The packer's room test for a block's first step stuck at 1
     - Cannot change an output. The test decides only while no data word
       can leave, which is while the record's header entry waits, the FIFO
       is full or a flush is on. A proof on the coder, with free samples
       and a free link, shows that the read credit never lets the first two
       cases arise. A step taken in a flush cycle leaves only stage
       registers that are loaded again with their next valid flag and
       accumulator bytes that no sent word holds, which is argued from the
       RTL.
     - ``make check-proofs`` (abc pdr from a start of zeros, 15 to 20
       minutes). With the credit's FIFO term removed, it fails at step 18.
