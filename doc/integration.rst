Pelite-BPC integration notes
============================

Pelite-BPC is the bit-plane block compressor of the acquisition chip, one
hard block (``pelite_bpc``) in sky130 with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` banks. Averaged samples come in on
``s_axis`` at 80 MHz (``clk_smp``) on the west edge, and coded frames leave
on ``m_axis`` at 100 MHz (``clk_lnk``) on the east edge. The streams and
frames are specified in the Pelite-BPC interface, and the inside of the
block in the Pelite-BPC specification.

The hand-off is release 1.0. ``make signoff`` built it in a clean checkout
of commit 0120b9f, and the views and tables were generated there at commit
0115dc7, which changes no flow input (run record release_1_0). The sign-off
command passes on it (SIGNOFF PASS, 29 checks passed, and ``signoff run
--release`` as well), and its frozen, rebuilt, levels and faults checks
do not apply to this block. The layout passes routing, antennas, DRC, LVS,
parasitics, static IR drop and the clock-domain crossing check. It meets
setup and hold in both modes at ss, tt and ff, no pin is over the slew or
capacitance limit, and the clock slew at the registers and the port skew
are within their limits. The design is not
signed off, though, because two targets of the specification that our own
scripts check are missed: the insertion delay and skew of ``clk_smp`` (see
Clocks) and utilization (see Outline and pins). Both stand in the pending
list with their figures and causes.

The tables below were made on the best layout, run route_band (seventh pass
with the ECO rounds, commit 79e96f6). Release 1.0 differs from it only in a
few rerouted wires and gives the same figures, but for the late latency of
``scan_in`` in functional mode at tt (a false path), which is 1 ps later.
The full tables are generated beside this document as the Hold report and
the Clock latency at the ports, both of run release_1_0.

Views in the hand-off
---------------------

``make handoff`` writes the views into ``build/handoff/`` from the final
database and the sign-off parasitics of the same layout, each timing view
in an OpenROAD session of its own with one corner loaded. ``FINAL_ODB``,
``FINAL_GDS``, ``PARASITICS`` and ``RUN_NAME`` point it at another run.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - Layout
     - ``pelite_bpc.gds``
     - cells and SRAM macros merged
   * - Abstract
     - ``pelite_bpc.lef``
     - signal pins, li1 to met4 blocked over the outline, met5 supply pins
   * - Netlists
     - ``pelite_bpc.v``, ``pelite_bpc.pg.v``
     - for timing without fill and tap cells, and with supply pins and
       every cell for LVS
   * - Parasitics
     - ``pelite_bpc_CORNER.spef``
     - the sign-off extraction, maximum RC at ss, nominal at tt, minimum at
       ff
   * - Constraints
     - ``pelite_bpc_MODE_CORNER.sdc``
     - stand-alone, port delays as numbers for that corner
   * - Timing models
     - ``pelite_bpc_MODE_CORNER.lib``
     - from the constraints of the same mode and corner, without their
       driving cells
   * - Tables
     - ``pins.rst``, ``hold_report.rst``, ``port_latency.rst``
     - exact pin spans and strap ends, hold by mode and corner, clock
       latency at every port

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The models
are written without driving cells because the model writer would count
the clock port's driver into every arc, which the chip top adds again.

``make handoff-check`` reads the netlist, the parasitics and the
constraints of each mode back into OpenSTA at ss and ff, outside the flow,
and prints the worst slack of each. It is a record of what the chip top
will see, not a sign-off. On this layout it agrees with the sign-off's own
timing to the picosecond. The check takes the worse of setup and recovery
and of hold and removal, so the sign-off columns give both of their
figures.

.. list-table:: Hand-off check against the sign-off, worst slack in ns (run route_band, seventh pass, ECO rounds, commit 79e96f6)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup and recovery
     - Sign-off setup / recovery
     - Hold and removal
     - Sign-off hold / removal
   * - func
     - ss
     - 0.172
     - 0.172 / 5.836
     - 0.283
     - 0.283 / 0.440
   * - func
     - ff
     - 3.284 (est.)
     - 3.284 (est.) / 7.998
     - 0.070
     - 0.070 / 0.151
   * - shift
     - ss
     - 4.104
     - 5.824 / 4.104
     - 0.283
     - 0.283 / none
   * - shift
     - ff
     - 6.619
     - 7.237 / 6.619
     - 0.059
     - 0.059 / none

Setup is met at ss (0.172 ns), tt (2.398 ns) and ff (3.284 ns). At ss the
worst functional path runs from the ``m_axis_tready`` input into the
framer (``u_framer.out_data[57]``). It does not touch an SRAM, so this
figure is not an estimate. At tt and ff the worst path runs from an SRAM
output into quarter 3 of the block buffer, so those figures are
estimates. At tt it starts at ``u_bank_array.bank3.u_sram/dout0[3]`` and
ends at ``u_coder.u_block_buffer.quarters[3].quarter_data[3]``, and at ff
it starts at ``u_bank_array.bank3.u_sram/dout0[1]`` and ends at
``u_coder.u_block_buffer.quarters[3].quarter_data[193]``. In shift mode
the recovery check of ``rst_smp_n`` at ``u_ingest.ready`` is the worst
late check.

Outline and pins
----------------

The outline is a 2:1 rectangle with its long edge east to west, sized so
that the cells take 46% of the area that the banks and their halos leave.
On the final layout they take 51.5%, which our floorplan check reports as a
miss of that target. Without the buffers that placement added, they take
44.7%.

.. list-table:: Outline (run route_band, seventh pass, ECO rounds, commit 79e96f6)
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 2,639.94 x 1,319.20 µm (2.001:1)
   * - Area
     - 3.483 mm²

Three upright banks (N1, N2 and N3) stand in the north row and three more
(S1, S2 and S3) in the south row, turned by 180 degrees, so that both rows
face a central band of logic that runs west to east with the data. The
remaining two banks are turned at the corners, NW at the northwest corner
and SE at the southeast corner. Signals are routed on li1 to met4, and the
abstract blocks li1 to met4 over the whole outline. Met5 carries only the
block's supply straps, so the chip must not route signals across the
block.

Pins on the east and west edges are on met3, and those on the north and
south edges on met2. The exact spans are in ``pins.rst`` beside the views.

.. list-table:: Pins (run route_band, seventh pass, ECO rounds, commit 79e96f6)
   :header-rows: 1

   * - Ports
     - Edge
     - Position
   * - ``s_axis_tvalid``, ``s_axis_tdata[127:0]``, ``s_axis_tuser[2:0]``,
       ``s_axis_tready``
     - west
     - under the NW bank, y = 522.6 to 612.3 µm, on adjacent met3 tracks
   * - ``m_axis_tvalid``, ``m_axis_tdata[63:0]``, ``m_axis_tlast``,
       ``m_axis_tready``, ``clk_lnk``, ``rst_lnk_n``
     - east
     - above the SE bank, y = 706.9 to 753.1 µm
   * - ``clk_smp``, ``scan_clk``
     - northeast corner
     - top of the east edge, y = 1,297.1 (``clk_smp``) and 1,296.4 µm
       (``scan_clk``), where the clock generator's wire arrives
   * - ``rst_smp_n``, ``test_mode``, ``scan_en``
     - east
     - y = 859.9 to 861.2 µm, at the top of the band's east end
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - north (five of each) and south (three of each)
     - in the channel openings between banks, nearest each chain's region
   * - ``VDD``, ``VSS``
     - met5 straps across the block
     - see Supply

Supply
------

The supply pins are met5 straps (``VDD`` and ``VSS``) that run east to west
across the whole block, over the banks too, 1.6 µm wide at a pitch of
27.2 µm for each net. They end at the core edge, 10 µm inside the outline.
The chip's met5 straps must lie on the same tracks and overlap every
full-length strap at both its west and its east end. A strap that does
not run the full length is joined to the full-length ones inside the block
and needs no feed.

.. list-table:: Supply straps and static drop (run route_band, seventh pass, ECO rounds, commit 79e96f6)
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Full-length met5 straps
     - 46 of 47
     - 47 of 48
   * - West end (x, µm)
     - 10.12
     - 10.12
   * - East end (x, µm)
     - 2,629.82
     - 2,629.93
   * - Static drop (est.)
     - 14.0 mV (0.78%)
     - 12.9 mV (0.72%)
   * - Share left to the chip
     - 40.0 mV
     - 41.1 mV

The met4 ring sides of the two turned banks (NW and SE) run east to west,
parallel to the met5 straps, so no regular strap is sure to land on them.
Each turned bank therefore has two met5 straps of its own, 1.6 µm wide,
one over the ground side at its south end and one over the power side at
its north end. Each runs from the core edge behind the bank across the
shared channel beside it, where the met4 straps tie it to the grid, and
the regular straps within 2.4 µm of it are cut over that span. These
straps are off the chip's pitch and are not supply pins, so we give their
positions here.

.. list-table:: Met5 straps of the turned banks, centre and span in µm (power grid of run balanced_tree, commit c0b293c)
   :header-rows: 1

   * - Bank
     - Net
     - Ring side
     - Centre (y)
     - West end (x)
     - East end (x)
   * - NW (``u_bank_array.bank0.u_sram``)
     - VSS
     - south
     - 617.10
     - 21.60
     - 485.87
   * - NW (``u_bank_array.bank0.u_sram``)
     - VDD
     - north
     - 1292.34
     - 25.00
     - 472.30
   * - SE (``u_bank_array.bank7.u_sram``)
     - VSS
     - south
     - 23.46
     - 2166.95
     - 2629.82
   * - SE (``u_bank_array.bank7.u_sram``)
     - VDD
     - north
     - 698.70
     - 2153.38
     - 2613.80

The limit is a static drop of 3% of 1.8 V (54 mV) on each rail, with each
SRAM drawing 6 mW. The sign-off computes our drop with an ideal supply on
every met5 pin shape, so the drop of the chip grid up to and along our
straps adds to it, and the chip top must keep its own share under 54 mV
less our figure. On this layout the worst drop of both rails is at the NW
bank (``u_bank_array.bank0.u_sram``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement
   * - ``clk_smp``
     - 80 MHz (12.5 ns)
     - high for 45% to 55% of the period
   * - ``clk_lnk``
     - 100 MHz (10.0 ns)
     - asynchronous to ``clk_smp``
   * - ``scan_clk``
     - 25 MHz (40 ns)
     - from the tester, used only in test mode

The duty cycle matters because the SRAM read data leaves on the falling
edge of ``clk_smp`` and is captured at the next rising edge. Our
constraints place that falling edge at 55% of the period, the latest
allowed. ``clk_lnk`` may take any phase against ``clk_smp``, since every
path between them goes through the output FIFO's synchronized pointers,
its pointer-qualified entries or the flush handshake. In release 1.0 each
root has a clock mux that passes ``scan_clk`` while ``test_mode`` is high.

The insertion delay of each tree is limited to 3.5 ns (``clk_smp``) and
3.0 ns (``clk_lnk``) to match the neighbouring blocks, with 0.6 ns of skew
within each domain. The timing views carry the insertion delay of each
corner, so the chip's tree can allow for it.

.. list-table:: Clock trees in functional mode, ns (run route_band, seventh pass, ECO rounds, commit 79e96f6)
   :header-rows: 1

   * - Tree
     - Insertion ss / tt / ff
     - Skew ss / tt / ff
   * - ``clk_smp``
     - 4.633 / 2.621 / 1.706
     - 1.646 / 0.948 / 0.595
   * - ``clk_lnk``
     - 1.683 / 0.951 / 0.631
     - 0.106 / 0.066 / 0.042

Insertion delay is the latest late arrival, with the derates of the
constraints, over every register, latch and SRAM clock pin of a tree, and
skew is the spread of those late arrivals. These limits are checked by our
own clock-target script, not by the sign-off. The ``clk_smp`` tree misses
the insertion limit at ss and the skew limit at ss and tt, and meets both
at ff. Its latest sink at every corner is
``u_coder.lanes[1].u_lane.plane[16]``. The clock check of this layout does
not name the earliest sink, so it is not given here. Note that the tree
leaves the SRAM clock pins early on purpose. At tt the clock slew meets the
150 ps limit at all 6,851 clock pins in both modes, with at most 138.9 ps
at ``u_output_fifo.u_smp_request_sync.sync_stage1``. In shift mode
``scan_clk`` reaches the ``clk_smp`` sinks at up to 4.933 ns and the
``clk_lnk`` sinks at up to 2.240 ns at ss.

Port timing
-----------

The port budgets are set in the Pelite-BPC interface, section Ports, and
count from the mean clock arrival at the block's registers. The chip's
timer cannot see those registers, so the hand-off constraints give every
port delay as a number against the clock port, for one mode at one corner.
An input delay is the budget plus the clock latency of a reference
register near the mean, and an output delay is the budget less that
latency. The header of each constraint file names the register and its
early and late latency. For example, at ss the reference for ``clk_smp``
(a sign-magnitude register, ``u_coder.u_sign_magnitude.magnitudes[788]``)
has a late latency of 3.698 ns, so the 5.0 ns input budget of
``s_axis_tdata`` becomes ``set_input_delay -max 8.6981``. The chip top
must therefore read the constraints of the corner that it times.

The sign-off allows the port registers of a clock to lie at most 0.5 ns
from their mean arrival (1.2 ns for ``scan_clk``). The ``clk_smp`` port
registers lie at most 0.111, 0.031 and 0.022 ns from their mean at ss,
tt and ff. The farthest at ss is ``u_ingest.input_user[0]``, and none of
the 133 port registers is over. Those of ``clk_lnk`` and ``scan_clk``
meet their limits too.

.. list-table:: Clock latency at the port registers, early / late in ns (run route_band, seventh pass, ECO rounds, commit 79e96f6)
   :header-rows: 1

   * - Ports
     - Clock
     - ss
     - tt
     - ff
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``
     - ``clk_smp``
     - 3.240 / 3.636
     - 1.832 / 2.053
     - 1.200 / 1.341
   * - ``s_axis_tready``
     - ``clk_smp``
     - 3.241 / 3.583
     - 1.833 / 2.026
     - 1.205 / 1.332
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - ``clk_lnk``
     - 1.428 / 1.644
     - 0.802 / 0.930
     - 0.534 / 0.622
   * - ``m_axis_tready``
     - ``clk_lnk``
     - 1.426 / 1.677
     - 0.801 / 0.947
     - 0.533 / 0.628
   * - ``scan_in``, in shift mode
     - ``scan_clk``
     - 3.260 / 4.011
     - 1.823 / 2.222
     - 1.217 / 1.457
   * - ``scan_out``, in shift mode
     - ``scan_clk``
     - 3.437 / 4.653
     - 1.923 / 2.579
     - 1.282 / 1.663

The Clock latency at the ports gives these figures for every port in both
modes. Where a group meets several registers, the entry is the earliest
early and the latest late arrival over them.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``
     - What it covers
   * - func
     - 0, 0
     - ``clk_smp`` and ``clk_lnk``. Checks on ``s_axis`` inputs and
       ``m_axis_tready``, clock to output on ``s_axis_tready`` and the
       ``m_axis`` outputs. The paths between the two clocks are bounded to
       8 ns and have no hold check. The resets are bounded to 8 ns and have
       no hold check. The scan ports carry a false path.
   * - shift
     - 1, 1
     - ``scan_clk`` on both trees. Checks on ``scan_in``, clock to output
       on ``scan_out``, with 10 ns of the 40 ns period outside the block.
       The resets are bounded to 8 ns as in func. The stream ports carry a
       false path.

No view covers scan capture (``test_mode`` high with ``scan_en`` low).

Resets
------

``rst_smp_n`` and ``rst_lnk_n`` are asynchronous and active low, and each
is released through a two-flop synchronizer in its own domain and clears
only its own domain. ``rst_lnk_n`` is asserted at once. ``rst_smp_n`` drops
``s_axis_tready`` at once and reaches the rest of its domain through the
same two flops, at the second or third ``clk_smp`` edge, so that the FIFO
write pointer and entries, which it does not clear, always see whole
cycles; ``clk_smp`` must run while it is asserted. The other domain learns of it
as a flush request, and the two sides then complete a handshake on their
own within 20 cycles of the slower clock after the release, or after the
later release when both resets overlap, plus the time
the link takes to accept a pending word and the aborted trailer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum asserted time
   * - ``rst_smp_n``
     - 3 ``clk_smp`` cycles (37.5 ns)
   * - ``rst_lnk_n``
     - 3 ``clk_lnk`` cycles (30 ns)

Both resets must be asserted at power-up, because the FIFO pointers and
entries are cleared only through the handshakes. No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What the ports show
   * - ``rst_smp_n``
     - A word that ``m_axis`` is offering stays until it is taken. If a
       frame is open, an aborted trailer follows, and the frames of
       records that the smp side had not finished never appear.
       ``s_axis_tready`` stays low until the handshake is complete. The
       settings and the record number return to their reset values, so
       the next frame is record 0.
   * - ``rst_lnk_n``
     - ``m_axis_tvalid`` falls at once, and the frame that was being sent
       is left without a trailer, so the receiver must discard it. The smp
       side drops every record in progress and holds ``s_axis_tready`` low
       until it has acknowledged. The first word after the handshake is a
       header.

In the first cycle after ``rst_smp_n`` ends, ``s_axis_tready`` is still
low, so a beat offered then waits and is taken once the handshake is
complete. In the first cycle after ``rst_lnk_n`` ends, ``m_axis_tvalid``
is still low, and it rises only with the header of the next frame. Both
resets together run both handshakes, and the first frame afterwards is
record 0 with the reset settings.

Test mode and scan
------------------

``test_mode`` is static. While it is high both clock roots pass
``scan_clk``, the reset synchronizers are bypassed so that the tester's
resets act directly, and the SRAMs are deselected. While ``scan_en`` is
high every scan flop takes its scan input and every clock gate is held
open. Chains shift at 25 MHz. ``scan_en`` has the budget of the scan
ports, 10 ns of the 40 ns period, but both modes hold it constant, so
neither timing view has an arc for it.

Every flip-flop except the first stage of each synchronizer is a scan
flop, in eight chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by
placement. The ``clk_lnk`` flops are few and sit inside chain 7, which
is the only chain that passes between the two trees. It runs through
``clk_smp`` flops, then the ``clk_lnk`` flops, then ``clk_smp`` flops
again. At each change of tree a lockup latch (``sky130_fd_sc_hd__dlxtn``)
clocked on the low phase of the tree that the chain leaves holds the bit
for half a period, which covers the difference between the two trees'
insertion delays.

.. list-table:: Lockup latches in chain 7 (run route_band, seventh pass, ECO rounds, commit 79e96f6)
   :header-rows: 1

   * - Latch
     - Cell
     - Last flop before
     - First flop after
   * - ``scan_lockup_0``
     - ``sky130_fd_sc_hd__dlxtn_4``
     - ``u_output_fifo.g_entry[7].contents[1]`` (``clk_smp``)
     - ``u_output_fifo.u_write_pointer_sync.sync_stage2[3]`` (``clk_lnk``)
   * - ``scan_lockup_1``
     - ``sky130_fd_sc_hd__dlxtn_1``
     - ``u_framer.out_data[8]`` (``clk_lnk``)
     - ``u_output_fifo.g_entry[3].contents[1]`` (``clk_smp``)

.. list-table:: Scan chains (run route_band, seventh pass, ECO rounds, commit 79e96f6)
   :header-rows: 1

   * - Chain
     - Flops
     - First flop
     - Last flop
   * - 0
     - 834
     - ``u_ingest.input_data[28]``
     - ``u_bank_array.bank4.data[3]``
   * - 1
     - 835
     - ``u_bank_array.bank1.address[8]``
     - ``u_coder.u_sign_magnitude.magnitudes[978]``
   * - 2
     - 834
     - ``u_coder.u_sign_magnitude.magnitudes[757]``
     - ``u_coder.u_block_buffer.quarters[3].quarter_data[219]``
   * - 3
     - 835
     - ``u_coder.u_sign_magnitude.magnitudes[1003]``
     - ``u_coder.lanes[0].u_lane.plane[45]``
   * - 4
     - 835
     - ``u_coder.lanes[0].u_lane.plane[2]``
     - ``u_coder.u_packer.buffer[194]``
   * - 5
     - 834
     - ``u_ingest.record_number[7]``
     - ``u_bank_array.bank3.data[6]``
   * - 6
     - 835
     - ``u_bank_array.bank7.data[9]``
     - ``u_bank_array.bank7.data[30]``
   * - 7
     - 991
     - ``u_bank_array.bank3.data[25]``
     - ``u_reset_sync_smp.sync_stage2``

Chains 0 to 6 stay in the ``clk_smp`` tree. The chains hold 6,833 flops,
and the 16 left out are the first stages of the synchronizers. The longest
chain sets the load time, so a load takes 991 shifts, or 39.6 µs at
25 MHz. No chain inverts its data. ``make check-scan`` traces the chains
of the final netlist and shifts a pattern through all eight, which passed
on this layout in 1,247 shift cycles at 40 ns. Chain 7 ends on the second
stage of the ``clk_smp`` reset synchronizer, so every scan output is
driven from the ``clk_smp`` tree.

Hold
----

The target is hold met in both modes at ss, tt and ff with 50 ps of
uncertainty, with the hold buffers under 8% of the standard-cell area. The
buffers that hold repair inserted are the same in every mode and at every
corner. ``make hold-report`` counts a buffer in a mode when a path that
the mode checks for hold runs through it, so the two modes' counts can
overlap. Each mode and corner is timed in a session of its own with the
sign-off parasitics of that corner.

.. list-table:: Worst hold slack in ns, with the endpoints below zero (run route_band, seventh pass, ECO rounds, commit 79e96f6)
   :header-rows: 1

   * - Mode
     - ss
     - tt
     - ff
   * - func
     - 0.283 (0)
     - 0.117 (0)
     - 0.070 (0)
   * - shift
     - 0.283 (0)
     - 0.117 (0)
     - 0.059 (0)

Hold is met in both modes at every corner, with the least margin at ff.
At ss the worst endpoint of both modes is the scan input (``SCD``) of an
output FIFO entry (``u_output_fifo.g_entry[4].contents[86]``), fed from
the write-data register of a bank (``u_bank_array.bank3.data[26]``). At tt
it is the scan input of a lane register
(``u_coder.lanes[2].u_lane.plane[16]``) in both modes, fed from
``u_coder.lanes[2].u_lane.plane[33]``. In functional mode at ff it is the
scan input of a token-stage register
(``u_coder.u_token_stage.token_bytes[116]``), fed from
``u_coder.u_token_stage.token_bytes[101]``. In shift mode at ff it is the
scan input of the first flop of chain 3
(``u_coder.u_sign_magnitude.magnitudes[1003]``), fed from ``scan_in[3]``.

The hold buffers are 733 cells of 7,337.0 µm², 1.66% of the 441,109.3 µm²
of standard cells without fill and tap cells, so they are well under the 8%
limit. Of them, 720 (1.63%) lie on paths that func checks and 670 (1.52%)
on paths that shift checks.

In shift mode one clock drives both trees, so the paths from one tree to
the other (the FIFO pointers and the flush handshake into their
synchronizers, and the scan steps through the two lockup latches) are
checked for hold against the difference of the trees' insertion delays. In
functional mode they are asynchronous. The worst of them at ss, tt and ff
are 1.935, 1.015 and 0.664 ns from the ``clk_smp`` tree to the ``clk_lnk``
tree and 1.227, 0.511 and 0.273 ns back. Into the lockup latches the hold
slack is at least 0.774, 0.364 and 0.216 ns (``scan_lockup_0``) and 0.900,
0.416 and 0.246 ns (``scan_lockup_1``), and out of them it is 19 ns or more.

Every SRAM hold figure is an estimate. At ss and ff it comes from the
typical view with the early derate of 0.90 on the macro delays, while the
macro's hold requirements stay the typical ones. The worst bank is S1
(``u_bank_array.bank4.u_sram``, at ``din0[11]``) in both modes at every
corner, with 0.446, 0.239 and 0.161 ns at ss, tt and ff (est.).

The Hold report gives these figures by mode and corner with their
endpoints, the buffers with the endpoints that they repair, the paths
between the trees with their startpoints, each lockup latch and each bank.

Known limits
------------

- The ``clk_smp`` tree is later and wider than the specification allows at
  ss (insertion and skew) and tt (skew), and utilization is over its
  target. The sign-off command does not check either, and both stand in
  the pending list. The chip's tree must allow for the insertion delays in
  the timing views, not for the 3.5 ns limit.
- The SRAM has a typical Liberty view only, which every corner reads. The
  constraints derate the macro's own delays by 0.90 early at every corner,
  and late by 2.2 at ss and 1.10 at tt and ff (specification, Timing
  budgets), but its input checks and pin capacitances are the typical ones
  at ss and ff too.
  The hold and setup slack at the SRAM inputs at every corner, the setup
  slack of the read path from the SRAM outputs at ss and ff, every slack in
  the timing views and the hand-off check that a path through an SRAM
  sets, and the static drop (6 mW in each SRAM, the logic's power from the
  workload's activity) are therefore estimates.
- The worst SRAM read path at ss (the half-cycle path from ``clk0``
  through ``dout0`` into the block buffer), timed with the access at 2.2
  times the typical view, has +0.114 ns (est.) on the layout of the
  mended RTL (run tap_leaf), which is not yet signed off. The views of
  this release were timed with the access at 1.10 times the typical view
  and have not been timed again.
- The port constraints rest on the measured latency of one reference
  register for each clock at each corner, so they hold for the layout that
  they were written from and must be written again after any change to it.
- No timing view covers scan capture.
- When ``rst_lnk_n`` is asserted just as the handshake after ``rst_smp_n``
  ends, ``s_axis_tready`` can be high for up to three ``clk_smp`` cycles
  between the two flushes. Beats taken then follow the ``rst_lnk_n`` rule
  (Pelite-BPC interface, sections Resets and When requests meet), so the
  chip must not rely on ``s_axis_tready`` staying low through both
  resets.
- The RTL from commit c0b293c on replaces the ``clk_smp`` root mux with a
  NAND pair, so a layout built from it will have new clock latencies, port
  constraints and timing views. Release 1.0 has the mux.
