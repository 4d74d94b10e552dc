Pelite-BPC integration notes
============================

Pelite-BPC is the bit-plane block compressor of the acquisition chip, one
hard block (``pelite_bpc``) in sky130 with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` banks. Averaged samples come in on
``s_axis`` at 80 MHz (``clk_smp``) on the west edge, and coded frames leave
on ``m_axis`` at 100 MHz (``clk_lnk``) on the east edge. The streams and
frames are specified in the Pelite-BPC interface and the inside of the
block in the Pelite-BPC specification.

Entries marked *TBD from the final run* come from the views and reports of
the final layout (``make hold-report``, ``make port-latency`` and ``make
handoff``). The band layout is routed (run route_band, third pass) but has
not passed sign-off, so these views have not been built from it. Figures of run
route_spine are given only where they show how a rule works.

Outline and floorplan
---------------------

The outline is a 2:1 rectangle with its long edge east to west, sized so
that the cells take 46% of the area that the banks and their halos leave.

.. list-table::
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

Pins
----

Pins on the east and west edges are on met3, and those on the north and
south edges on met2. ``make handoff`` writes a table of the exact pin
spans and strap ends of the final layout beside the views.

.. list-table::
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
     - north or south, nearest each chain's region
     - in the channel openings between banks; ``make handoff`` lists each
   * - ``VDD``, ``VSS``
     - met5 straps across the block
     - see Power

Power
-----

The supply pins are met5 straps (``VDD`` and ``VSS``) that run east to west
across the whole block, over the banks too, 1.6 µm wide at a pitch of
27.2 µm for each net. They end at the core edge, 10 µm inside the outline.
The chip's met5 straps must lie on the same tracks and overlap every
full-length strap at both its west and its east end, because the block's
own drop figure assumes that each strap is fed from both ends. A strap
that does not run the full length (one laid over a turned bank's ring, for
example) is joined to the full-length ones inside the block and needs no
feed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Full-length straps for each net
     - TBD from the final run
   * - West and east strap ends (x, µm)
     - TBD from the final run
   * - Static drop, VDD and VSS (est.)
     - TBD from the final run

The limit is a static drop of 3% of 1.8 V (54 mV) on each rail, with each
SRAM drawing 6 mW. The drop of the chip grid up to our strap ends adds to
ours, so the 54 mV is shared between the two levels, and the chip top must
keep its own share under 54 mV less our figure. On run route_spine, fed
over every met5 pin, the block dropped 0.77% on VDD and 0.79% on VSS
(est.).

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
its pointer-qualified entries or the flush handshake. Each
root has a clock mux that passes ``scan_clk`` while ``test_mode`` is high.

The insertion delay of each tree is limited to 3.5 ns (``clk_smp``) and
3.0 ns (``clk_lnk``) to match the neighbouring blocks, with 0.6 ns of skew
within each domain. The timing views carry the insertion delay of each
corner, so the chip's tree can allow for it.

.. list-table:: Clock trees, ns (TBD from the final run)
   :header-rows: 1

   * - Tree
     - Insertion ss / tt / ff
     - Skew ss / tt / ff
   * - ``clk_smp``
     - TBD from the final run
     - TBD from the final run
   * - ``clk_lnk``
     - TBD from the final run
     - TBD from the final run

Port timing
-----------

The port budgets are set in the Pelite-BPC interface, section Ports, and
count from the mean clock arrival at the block's registers. The chip's
timer cannot see those registers, so the hand-off constraints give every
port delay as a number against the clock port, for one mode at one corner.
An input delay is the budget plus the clock latency of a reference
register near the mean, and an output delay is the budget less that
latency. The header of each constraint file names the register and its
early and late latency. For example, on run route_spine at ss the
reference for ``clk_smp`` had a late latency of 3.451 ns, so the 5.0 ns
input budget of ``s_axis_tdata`` became ``set_input_delay -max 8.4512``.
The chip top must therefore read the constraints of the corner that it
times.

.. list-table:: Clock latency at the port registers, early / late in ns (TBD from the final run)
   :header-rows: 1

   * - Ports
     - Clock
     - ss
     - tt
     - ff
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``
     - ``clk_smp``
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run
   * - ``s_axis_tready``
     - ``clk_smp``
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - ``clk_lnk``
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run
   * - ``m_axis_tready``
     - ``clk_lnk``
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run
   * - ``scan_in``, in shift mode
     - ``scan_clk``
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run
   * - ``scan_out``, in shift mode
     - ``scan_clk``
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run

``make port-latency`` writes this table for every port, in both modes.

Resets
------

``rst_smp_n`` and ``rst_lnk_n`` are asynchronous and active low. Each is
asserted at once and released through a two-flop synchronizer in its own
domain, and each clears only its own domain. The other domain learns of it
as a flush request, and the two sides then complete a handshake on their
own within 20 cycles of the slower clock after the release, plus the time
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

``test_mode`` is static. While it is high both root muxes pass
``scan_clk``, the reset synchronizers are bypassed so that the tester's
resets act directly, and the SRAMs are deselected. While ``scan_en`` is
high every scan flop takes its scan input and every clock gate is held
open. Chains shift at 25 MHz. ``scan_en`` has the budget of the scan
ports, 10 ns of the 40 ns period, but both modes hold it constant, so
neither timing view has an arc for it.

Every flip-flop except the first stage of each synchronizer is a scan
flop, in eight chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by
placement. The ``clk_lnk`` flops are few and form the tail of one chain,
which is the only chain that passes from the ``clk_smp`` tree to the
``clk_lnk`` tree. At that step a lockup latch
(``sky130_fd_sc_hd__dlxtn``) clocked on the low phase of the ``clk_smp``
tree holds the bit for half a period, which covers the difference between
the two trees' insertion delays.

.. list-table:: Scan chains (TBD from the final run)
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Trees
   * - 0 to 6
     - TBD from the final run
     - none
     - ``clk_smp``
   * - 7
     - TBD from the final run
     - TBD from the final run
     - ``clk_smp``, then ``clk_lnk``

The longest chain sets the load time. On run route_spine the chains held
834 or 835 flops, and 991 in the chain with the ``clk_lnk`` tail, so a
load took 991 shifts, or 39.6 µs at 25 MHz, and no chain inverted its
data. ``make check-scan`` prints the length, the first and last flop and
the lockup latches of each chain of the final netlist, and shifts a
pattern through all eight.

Timing views
------------

``make handoff`` writes the views into ``build/handoff/``. Each timing
view is written in an OpenROAD session of its own, with one corner
loaded.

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

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The models
are written without driving cells because the model writer would count
the clock port's driver into every arc, which the chip top adds again.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``
     - What it covers
   * - func
     - 0, 0
     - ``clk_smp`` and ``clk_lnk``. Checks on ``s_axis`` inputs and
       ``m_axis_tready``, clock to output on ``s_axis_tready`` and the
       ``m_axis`` outputs. The resets are bounded to 8 ns and have no
       hold check. The scan ports carry a false path.
   * - shift
     - 1, 1
     - ``scan_clk`` on both trees. Checks on ``scan_in``, clock to output
       on ``scan_out``, with 10 ns of the 40 ns period outside the block.
       The stream ports carry a false path.

No view covers scan capture (``test_mode`` high with ``scan_en`` low).
``make handoff-check`` reads the netlist, the parasitics and the
constraints of each mode back into OpenSTA at ss and ff, outside the flow,
and prints the worst slack of each. It is a record of what the chip top
will see, not a sign-off.

Hold
----

The target is hold met in both modes at ss, tt and ff with 50 ps of
uncertainty, with the hold buffers under 8% of the standard-cell area. The
buffers that hold repair inserted are the same in every mode and at every
corner. ``make hold-report`` counts a buffer in a mode when a path that
the mode checks for hold runs through it, so the two modes' counts can
overlap. Each mode and corner is timed in a session of its own with the
sign-off parasitics of that corner.

.. list-table:: Worst hold slack, ns (TBD from the final run)
   :header-rows: 1

   * - Mode
     - ss
     - tt
     - ff
   * - func
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run
   * - shift
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run

.. list-table:: Hold buffers (TBD from the final run)
   :header-rows: 1

   * - Buffers
     - Count
     - Area (µm²)
     - Share of standard-cell area
   * - all
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run
   * - on paths checked in func
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run
   * - on paths checked in shift
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run

In shift mode one clock drives both trees, so the paths from one tree to
the other (the FIFO pointers and the flush handshake into their
synchronizers, and the scan step through the lockup latch) are checked for
hold against the difference of the trees' insertion delays. In functional
mode they are asynchronous.

.. list-table:: Shift-mode hold between the trees, ns (TBD from the final run)
   :header-rows: 1

   * - Path
     - ss
     - tt
     - ff
   * - ``clk_smp`` tree to ``clk_lnk`` tree
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run
   * - ``clk_lnk`` tree to ``clk_smp`` tree
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run
   * - out of the lockup latch
     - TBD from the final run
     - TBD from the final run
     - TBD from the final run

.. list-table:: SRAM input hold, worst over the eight banks, ns (est.)
   :header-rows: 1

   * - Mode
     - ss
     - tt
     - ff
   * - func
     - TBD from the final run (est.)
     - TBD from the final run (est.)
     - TBD from the final run (est.)
   * - shift
     - TBD from the final run (est.)
     - TBD from the final run (est.)
     - TBD from the final run (est.)

Estimates
---------

The SRAM has a typical Liberty view only, which every corner reads. The
constraints derate the macro's own delays by 10% early and late, but its
input checks and pin capacitances are the typical ones at ss and ff too.
These figures therefore rest on that view and are estimates:

- the hold and setup slack at the SRAM inputs, at every corner,
- the setup slack of the read path from the SRAM outputs at ss and ff,
  and every slack in the timing views and the hand-off check that a path
  through an SRAM sets,
- the static drop, which assumes 6 mW in each SRAM and takes the logic's
  power from the workload's activity.

The port constraints rest on the measured latency of one reference
register for each clock at each corner, so they hold for the layout that
they were written from and must be written again after any change to it.
