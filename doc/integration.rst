Pelite-BPC integration notes
============================

Pelite-BPC is the bit-plane block compressor of the acquisition chip, one
hard block (``pelite_bpc``) in sky130 with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` banks. Averaged samples come in on
``s_axis`` at 80 MHz (``clk_smp``) on the west edge, and coded frames leave
on ``m_axis`` at 100 MHz (``clk_lnk``) on the east edge. The streams and
frames are specified in the Pelite-BPC interface, and the inside of the
block in the Pelite-BPC specification.

The hand-off is run tap_leaf's final layout: the RTL of commit 3be7d31
(``rst_smp_n`` clears the smp side at a clock edge) with the constraints
of commit 1e7de53 (the SRAM access at ss taken at 2.2 times the typical
view), routed, through two ECO rounds and the last ECO stage (layout of
commit 6e73010, ``make route`` and ``make final``). The sign-off run and
``make handoff`` ran at commit 10f3315 (run record tap_leaf, section Last
ECO stage). The sign-off command passes on it (SIGNOFF PASS, 29 checks
passed), and its frozen, rebuilt, levels and faults checks do not apply to
this block. The layout passes routing, DRC, LVS, parasitics, static IR
drop and the clock-domain crossing check. Its antenna check passes on the
SRAM's LEF, but measured on the GDS with the metal and gates inside the
SRAMs, two SRAM inputs are over the met3 ratio (bank 0 ``addr0[3]`` at 577
and bank 7 ``addr0[7]`` at 479, against 400). The flow now gives every
SRAM input 0.06 um2 of gate area for its repair. The layout built with it
(run gate_area) is finished but fails the sign-off on 11 antenna nets at
the turned banks' data inputs and on 4 slew pins, so no layout without
this fault can be handed off yet. It meets setup and
hold in both modes at ss, tt and ff, no pin is over the slew or
capacitance limit, and the clock slew at the registers and the port skew
are within their limits. One target of the specification that our own
scripts check is missed: the insertion delay of ``clk_smp`` at ss (see
Clocks). It stands in the pending list with its figure and cause. Release
1.0 (run record release_1_0) was the hand-off before this one, with the
RTL before the reset mend.

The tables below were made on this layout. The full tables are generated
beside this document as the Hold report and the Clock latency at the
ports, both of run tap_leaf.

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

.. list-table:: Hand-off check against the sign-off, worst slack in ns (run tap_leaf, commit 6e73010)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup and recovery
     - Sign-off setup / recovery
     - Hold and removal
     - Sign-off hold / removal
   * - func
     - ss
     - 0.069 (est.)
     - 0.069 (est.) / 5.761
     - 0.450
     - 0.475 / 0.450
   * - func
     - ff
     - 3.323 (est.)
     - 3.323 (est.) / 7.224
     - 0.080
     - 0.080 / 0.158
   * - shift
     - ss
     - 3.486
     - 5.017 / 3.486
     - 0.265
     - 0.265 / none
   * - shift
     - ff
     - 6.410
     - 6.935 / 6.410
     - 0.080
     - 0.080 / none

Setup is met at ss (0.069 ns), tt (2.511 ns) and ff (3.323 ns). At ss the
worst functional path is the half-cycle SRAM read path, from
``u_bank_array.bank7.u_sram/dout0[1]`` to
``u_coder.u_block_buffer.quarters[3].quarter_data[161]``, timed with the
access at 2.2 times the typical view, so this figure is an estimate. At
ff the worst path also runs from an SRAM output into the block buffer,
from ``u_bank_array.bank7.u_sram/dout0[26]`` to
``u_coder.u_block_buffer.quarters[2].quarter_data[250]`` (est.). At tt it
runs from the ``m_axis_tready`` input into the framer
(``u_framer.out_data[47]``). It does not touch an SRAM, so that figure is
not an estimate. In shift mode the recovery check of ``rst_smp_n`` at
``u_ingest.record_number[8]`` is the worst late check at ss.

Outline and pins
----------------

The outline is a 2:1 rectangle with its long edge east to west, sized so
that the cells take 46% of the area that the banks and their halos leave.
The target is held on the placed design, where they take 47.1%. On the
final layout they take 52.6%, which our floorplan check reports. Without
the buffers that placement added, they take 46.0%.

.. list-table:: Outline (run tap_leaf, commit 6e73010)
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

.. list-table:: Pins (run tap_leaf, commit 6e73010)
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
     - north (four of each) and south (four of each)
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

.. list-table:: Supply straps and static drop (run tap_leaf, commit 6e73010)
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
     - 13.9 mV (0.77%)
     - 12.9 mV (0.72%)
   * - Share left to the chip
     - 40.1 mV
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

.. list-table:: Met5 straps of the turned banks, centre and span in µm (power grid of commit c0b293c, which run tap_leaf keeps)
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
its pointer-qualified entries or the flush handshake. Each root has a
clock select (a NAND pair for ``clk_smp``, a mux for ``clk_lnk``) that
passes ``scan_clk`` while ``test_mode`` is high.

The insertion delay of each tree is limited to 3.5 ns (``clk_smp``) and
3.0 ns (``clk_lnk``) to match the neighbouring blocks, with 0.6 ns of skew
within each domain. The timing views carry the insertion delay of each
corner, so the chip's tree can allow for it.

.. list-table:: Clock trees in functional mode, ns (run tap_leaf, commit 6e73010)
   :header-rows: 1

   * - Tree
     - Insertion ss / tt / ff
     - Skew ss / tt / ff
   * - ``clk_smp``
     - 3.535 / 2.001 / 1.355
     - 0.547 / 0.305 / 0.218
   * - ``clk_lnk``
     - 1.743 / 0.984 / 0.653
     - 0.093 / 0.060 / 0.040

Insertion delay is the latest late arrival, with the derates of the
constraints, over every register, latch and SRAM clock pin of a tree, and
skew is the spread of those late arrivals. These limits are checked by our
own clock-target script, not by the sign-off. The ``clk_smp`` tree misses
the insertion limit at ss by 0.035 ns, and meets it at tt and ff; its skew
is within the limit at every corner. Its latest sink is an output FIFO
entry register (``u_output_fifo.g_entry[13].contents[108]``) at ss, and
``u_bank_array.bank3.data[31]`` at tt and ff. The clock check does not
name the earliest sink, so it is not given here. At tt the clock slew meets
the 150 ps limit at all 6,851 clock pins in both modes, with at most
138.75 ps at ``u_coder.u_sign_magnitude.magnitudes[505]``. In shift mode
``scan_clk`` reaches the ``clk_smp`` sinks at up to 3.995 ns and the
``clk_lnk`` sinks at up to 2.355 ns at ss.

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
(a block-buffer register,
``u_coder.u_block_buffer.quarters[0].quarter_data[68]``) has a late
latency of 3.280 ns, so the 5.0 ns input budget of ``s_axis_tdata``
becomes ``set_input_delay -max 8.2797``. The chip top
must therefore read the constraints of the corner that it times.

The sign-off allows the port registers of a clock to lie at most 0.5 ns
from their mean arrival (1.2 ns for ``scan_clk``). The ``clk_smp`` port
registers lie at most 0.246, 0.120 and 0.075 ns from their mean at ss,
tt and ff. The farthest is ``u_ingest.input_data[74]``, and none of the
133 port registers is over. Those of ``clk_lnk`` and ``scan_clk``
meet their limits too.

.. list-table:: Clock latency at the port registers, early / late in ns (run tap_leaf, commit 6e73010)
   :header-rows: 1

   * - Ports
     - Clock
     - ss
     - tt
     - ff
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``
     - ``clk_smp``
     - 2.718 / 3.075
     - 1.553 / 1.764
     - 1.050 / 1.193
   * - ``s_axis_tready``
     - ``clk_smp``
     - 2.753 / 3.060
     - 1.576 / 1.755
     - 1.067 / 1.189
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - ``clk_lnk``
     - 1.494 / 1.705
     - 0.838 / 0.960
     - 0.556 / 0.639
   * - ``m_axis_tready``
     - ``clk_lnk``
     - 1.494 / 1.705
     - 0.838 / 0.960
     - 0.556 / 0.639
   * - ``scan_in``, in shift mode
     - ``scan_clk``
     - 3.164 / 3.876
     - 1.795 / 2.179
     - 1.210 / 1.472
   * - ``scan_out``, in shift mode
     - ``scan_clk``
     - 3.164 / 3.876
     - 1.794 / 2.162
     - 1.209 / 1.453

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

.. list-table:: Lockup latches in chain 7 (run tap_leaf, commit 6e73010)
   :header-rows: 1

   * - Latch
     - Cell
     - Last flop before
     - First flop after
   * - ``scan_lockup_0``
     - ``sky130_fd_sc_hd__dlxtn_4``
     - ``u_output_fifo.g_entry[7].contents[48]`` (``clk_smp``)
     - ``u_output_fifo.lnk_request`` (``clk_lnk``)
   * - ``scan_lockup_1``
     - ``sky130_fd_sc_hd__dlxtn_1``
     - ``u_framer.skid_data[26]`` (``clk_lnk``)
     - ``u_output_fifo.g_entry[2].contents[48]`` (``clk_smp``)

.. list-table:: Scan chains (run tap_leaf, commit 6e73010)
   :header-rows: 1

   * - Chain
     - Flops
     - First flop
     - Last flop
   * - 0
     - 834
     - ``u_ingest.input_data[58]``
     - ``u_bank_array.bank4.data[9]``
   * - 1
     - 835
     - ``u_write_stage.row[3]``
     - ``u_coder.u_sign_magnitude.magnitudes[966]``
   * - 2
     - 834
     - ``u_coder.u_sign_magnitude.magnitudes[995]``
     - ``u_coder.u_sign_magnitude.magnitude_or[2]``
   * - 3
     - 835
     - ``u_coder.u_sign_magnitude.magnitude_or[7]``
     - ``u_coder.u_step_control.step[0]``
   * - 4
     - 835
     - ``u_coder.lanes[1].u_lane.plane[3]``
     - ``u_bank_array.bank6.data[7]``
   * - 5
     - 834
     - ``u_coder.u_packer.buffer[488]``
     - ``u_output_fifo.g_entry[2].contents[104]``
   * - 6
     - 835
     - ``u_output_fifo.g_entry[7].contents[104]``
     - ``u_bank_array.bank7.data[22]``
   * - 7
     - 991
     - ``u_bank_array.bank3.data[30]``
     - ``u_output_fifo.g_entry[14].contents[49]``

Chains 0 to 6 stay in the ``clk_smp`` tree. The chains hold 6,833 flops,
and the 16 left out are the first stages of the synchronizers. The longest
chain sets the load time, so a load takes 991 shifts, or 39.6 µs at
25 MHz. No chain inverts its data. ``make check-scan`` traces the chains
of the final netlist and shifts a pattern through all eight, which passed
on this layout in 1,247 shift cycles at 40 ns. Chain 7 ends on an output
FIFO entry register of the ``clk_smp`` tree, so every scan output is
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

.. list-table:: Worst hold slack in ns, with the endpoints below zero (run tap_leaf, commit 6e73010)
   :header-rows: 1

   * - Mode
     - ss
     - tt
     - ff
   * - func
     - 0.450 (0)
     - 0.173 (0)
     - 0.080 (0)
   * - shift
     - 0.265 (0)
     - 0.140 (0)
     - 0.080 (0)

Hold is met in both modes at every corner, with the least margin at ff.
In functional mode at ss the worst check is the removal of the ``clk_lnk``
reset at ``u_framer.high_half``, from the second stage of that reset's
synchronizer (``u_reset_sync_lnk.sync_stage2``). In functional mode at tt
and ff, and in shift mode at ff, it is the scan input (``SCD``) of an
output FIFO entry (``u_output_fifo.g_entry[4].contents[35]`` at tt, fed
from ``u_output_fifo.g_entry[6].contents[35]``;
``u_output_fifo.g_entry[7].contents[98]`` at ff, fed from
``u_output_fifo.g_entry[6].contents[98]``). In shift mode at ss and tt it
is the scan input of the first flop of chain 2
(``u_coder.u_sign_magnitude.magnitudes[995]``), fed from ``scan_in[2]``.

The hold buffers are 25 cells of 250.2 µm², 0.06% of the 451,281.6 µm²
of standard cells without fill and tap cells, so they are well under the 8%
limit. Of them, 13 (0.03%) lie on paths that func checks and 25 (0.06%)
on paths that shift checks.

In shift mode one clock drives both trees, so the paths from one tree to
the other (the FIFO pointers and the flush handshake into their
synchronizers, and the scan steps through the two lockup latches) are
checked for hold against the difference of the trees' insertion delays. In
functional mode they are asynchronous. The worst of them at ss, tt and ff
are 1.828, 0.973 and 0.648 ns from the ``clk_smp`` tree to the ``clk_lnk``
tree and 1.160, 0.454 and 0.246 ns back. Into the lockup latches the hold
slack is at least 0.782, 0.366 and 0.216 ns (``scan_lockup_0``) and 0.777,
0.367 and 0.218 ns (``scan_lockup_1``), and out of them it is 19.6 ns or
more.

Every SRAM hold figure is an estimate. At ss and ff it comes from the
typical view with the early derate of 0.90 on the macro delays, while the
macro's hold requirements stay the typical ones. The worst bank is S1
(``u_bank_array.bank4.u_sram``, at ``din0[19]``) in both modes at every
corner, with 0.545, 0.296 and 0.199 ns at ss, tt and ff (est.).

The Hold report gives these figures by mode and corner with their
endpoints, the buffers with the endpoints that they repair, the paths
between the trees with their startpoints, each lockup latch and each bank.

Known limits
------------

- The ``clk_smp`` tree's insertion delay at ss is 3.535 ns, 0.035 ns over
  the specification's 3.5 ns. The sign-off command does not check it, and
  it stands in the pending list. The chip's tree must allow for the
  insertion delays in the timing views, not for the 3.5 ns limit.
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
  times the typical view, has +0.071 ns (est., clock-target script; the
  sign-off reads +0.069 ns on the same path), and the timing views are
  timed with that access.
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
- Release 1.0 has the RTL before the reset mend and the ``clk_smp`` root
  mux; its views do not describe this layout.
