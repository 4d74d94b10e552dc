Pelite-BPC interface
====================

Pelite-BPC has two streams. Samples come in from the averager on the west
edge, on ``clk_smp``, and coded frames leave for the link serializer on the
east edge, on ``clk_lnk``. The two clocks are asynchronous. There is no
register interface. The settings arrive in-band as configuration beats, and
everything the block reports is in the frames. How the block codes and
stores the data is in the Pelite-BPC specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_smp``, ``scan_clk``
     - in
     - 1
     -
     - north, east end
     - sample clock, 80 MHz, and the tester clock, 25 MHz
   * - ``clk_lnk``
     - in
     - 1
     -
     - east
     - link clock, 100 MHz
   * - ``rst_smp_n``, ``test_mode``, ``scan_en``
     - in
     - 1
     - async / static / scan_clk
     - north
     - reset of the smp domain, test mode, scan shift enable
   * - ``rst_lnk_n``
     - in
     - 1
     - async
     - east
     - reset of the lnk domain
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in / out
     - 8
     - scan_clk
     - north and south
     - scan chains
   * - ``s_axis_tvalid``, ``s_axis_tdata[127:0]``, ``s_axis_tuser[2:0]``
     - in
     - 132
     - clk_smp
     - west
     - input stream
   * - ``s_axis_tready``
     - out
     - 1
     - clk_smp
     - west
     - input stream ready
   * - ``m_axis_tvalid``, ``m_axis_tdata[63:0]``, ``m_axis_tlast``
     - out
     - 66
     - clk_lnk
     - east
     - output stream
   * - ``m_axis_tready``
     - in
     - 1
     - clk_lnk
     - east
     - output stream ready

In functional mode ``test_mode`` and ``scan_en`` are low. ``scan_out`` is
low until the chains are inserted after synthesis.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Delay outside the block
     - Driver or load
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``
     - input, 5.0 ns at most, 0 ns at least
     - ``sky130_fd_sc_hd__buf_2``
   * - ``s_axis_tready``
     - output, 5.6 ns at most, 0 ns at least
     - 20 fF
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - output, 5.0 ns at most, 0 ns at least
     - 20 fF
   * - ``m_axis_tready``
     - input, 4.5 ns at most, 0 ns at least
     - ``sky130_fd_sc_hd__buf_2``
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - 10 ns of the 40 ns ``scan_clk`` period
     - ``sky130_fd_sc_hd__buf_2``, 20 fF on ``scan_out``
   * - ``rst_smp_n``, ``rst_lnk_n``, ``test_mode``
     - asynchronous or static
     - ``sky130_fd_sc_hd__buf_2``
   * - ``clk_smp``, ``clk_lnk``, ``scan_clk``
     -
     - ``sky130_fd_sc_hd__clkbuf_8``

The delays count from the mean clock arrival at the port registers.
``s_axis_tready`` and every ``m_axis`` output come straight from a
flip-flop.

Transfers
---------

A beat moves on ``s_axis`` at a rising edge of ``clk_smp`` at which
``s_axis_tvalid`` and ``s_axis_tready`` are both high, and a word moves on
``m_axis`` at a rising edge of ``clk_lnk`` at which ``m_axis_tvalid`` and
``m_axis_tready`` are both high. Both follow AXI4-Stream.

One input beat carries one time step: eight 16-bit two's-complement
samples, channel ``k`` in ``s_axis_tdata[16k+15:16k]``. ``s_axis_tuser``
bit 0 is the first flag, bit 1 the last flag and bit 2 marks a
configuration beat. The block can take a beat in every cycle.
Sustained, it reads a block in about ten cycles (up to 10.1 at ``n = 1``),
so input without the pauses of two shots an average is held once the ring
is full.

``s_axis_tready`` is low only in these cases:

- while ``rst_smp_n`` is asserted, and until the handshake that follows it
  is complete,
- during a flush after ``rst_lnk_n``,
- while zeros are filled after an early last or an early first flag,
- when the ring row that the next beat needs is not yet free, which
  happens when the coder runs behind (for example when ``m_axis_tready``
  has held the FIFO full),
- when all 16 record descriptors are in use, which needs 16 records in
  the ring and so also a nearly full ring.

The cycles at which it falls and rises around these cases are free, and a
testbench must accept any such pattern. The one figure held is the
workload's. At the full input rate with two shots an average and
worst-case data, ``s_axis_tready`` is never low while ``s_axis_tvalid`` is
high.

Once ``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata`` and
``m_axis_tlast`` unchanged, until the word is taken. The only exception is
``rst_lnk_n``, which clears it at once. Every word carries 8 valid bytes.
Words of a frame may have gaps between them, and ``m_axis_tready`` may stay
low for any time without loss. The block sends at most one word a
``clk_lnk`` cycle.

Configuration beats
-------------------

A configuration beat is any accepted beat with ``s_axis_tuser[2]`` set. Its
first and last flags are ignored and it carries no samples.

.. list-table:: Configuration beat fields
   :header-rows: 1

   * - Bits of ``s_axis_tdata``
     - Field
     - Values
     - After reset
   * - 4:0
     - plane floor ``f``
     - 0 to 16, and 17 to 31 are taken as 16
     - 0
   * - 10:8
     - record length in blocks, minus one
     - 0 to 7 (``n`` = 1 to 8)
     - 7 (``n`` = 8)
   * - 17:16
     - group ID
     - 0 to 3
     - 0

Every other bit is ignored. A configuration beat is decoded whenever it is
accepted, also in the middle of a record and while the ingest is dropping
beats. The new value is held, and it is copied into the record descriptor
at the next record's first beat, so a record is coded from start to end
with the settings that were in force at its first beat. The settings are
cleared only by ``rst_smp_n``, not by a flush.

Record framing
--------------

A record has ``L = 64 n`` beats. The ingest is either idle (waiting for a
first flag) or inside a record at beat index ``i`` (0 to ``L - 1``). Only
sample beats (``s_axis_tuser[2]`` low) take part in framing.

.. list-table:: Framing rules
   :header-rows: 1

   * - State and sample beat
     - Action
     - Status bit set
   * - idle, first flag set
     - starts a record at beat 0, and the record number and the held
       settings go into a new descriptor
     -
   * - idle, first flag clear
     - the beat is dropped
     - ``dropped``, in the next record's status
   * - beat ``i`` with ``0 < i``, first flag set
     - the beat is kept in a holding register, beats ``i`` to ``L - 1``
       of the open record are filled with zeros and the record is closed,
       then the held beat starts the next record as its beat 0
     - ``cut``
   * - beat ``i < L - 1``, last flag set (first clear)
     - the beat is written, beats ``i + 1`` to ``L - 1`` are filled with
       zeros and the record is closed
     - ``short``
   * - beat ``L - 1``, last flag set
     - the record is closed
     -
   * - beat ``L - 1``, last flag clear
     - the record is closed and the ingest goes idle, so later beats
       without a first flag are dropped
     - ``unterminated``

A beat with both flags set follows the first-flag rule, and its last flag
then closes the record that it starts as ``short`` at beat 0. A record
therefore always has exactly ``L`` beats in the buffer. While zeros are
filled, ``s_axis_tready`` is low, and the fill runs at one beat a cycle
whenever the ring has a free row.

The record number is a 16-bit count of records started since
``rst_smp_n``, starting at 0 and wrapping. A flush does not clear it.

Output frames
-------------

Each record becomes one frame. The coded bytes of its blocks, as the
Pelite-BPC specification defines them in section Coding, form one byte
stream. Byte ``j`` of the stream goes to data word ``j / 8``, bits
``8 (j mod 8) + 7`` to ``8 (j mod 8)``. A frame is, in order on
``m_axis_tdata``:

1. the header word,
2. the data words,
3. the trailer word, with ``m_axis_tlast`` set.

The last data word is filled up with pad bytes (0xFF). A record whose
blocks all end on a word boundary has no filled word. Frames follow each
other in record order.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - 0xA5
   * - 12:8
     - plane floor ``f``
   * - 19:16
     - record length in blocks ``n``
   * - 25:24
     - group ID
   * - 47:32
     - record number
   * - others
     - 0

.. list-table:: Trailer word
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - 0x5A
   * - 15:8
     - status
   * - 31:16
     - coded byte count: the bytes of the record's blocks, pads between
       blocks included, the filled end of the last word not included
   * - 47:32
     - record number
   * - 63:48
     - 0

The pads after a header-only block belong to that block, so they count
also when it is the record's last block.

.. list-table:: Status bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``short``
     - a last flag came before beat ``L - 1``
   * - 1
     - ``cut``
     - a first flag came at a beat ``i > 0``, beat ``L - 1`` included
   * - 2
     - ``unterminated``
     - a sample beat ``L - 1`` came without a last flag (a filled beat
       sets nothing)
   * - 3
     - ``dropped``
     - sample beats were dropped while the ingest waited for this
       record's first flag
   * - 7
     - ``aborted``
     - the framer closed the frame after a flush
   * - 6:4
     - 0
     -

An aborted trailer is written by the framer alone: 0x5A, status 0x80, and
zeros elsewhere.

Settings and counters
---------------------

The block has no registers that can be read. This state decides what the
frames show.

.. list-table::
   :header-rows: 1

   * - State
     - After ``rst_smp_n``
     - Changed by
     - Over a flush
   * - plane floor
     - 0
     - a configuration beat
     - kept
   * - record length ``n``
     - 8
     - a configuration beat
     - kept
   * - group ID
     - 0
     - a configuration beat
     - kept
   * - record number
     - 0
     - each record start, modulo 65,536
     - kept
   * - pending ``dropped`` status
     - clear
     - set by a dropped sample beat, moved into the next record's status
     - kept

Resets
------

``rst_smp_n`` and ``rst_lnk_n`` are asynchronous and active low. Each
clears only its own domain and reaches the other as a flush request.
``rst_lnk_n`` clears its domain at once. ``rst_smp_n`` drops
``s_axis_tready`` at once and clears the rest of its domain at a
``clk_smp`` edge, so ``clk_smp`` must run while it is asserted.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum asserted time
     - What it must cover
   * - ``rst_smp_n``
     - 3 ``clk_smp`` cycles (37.5 ns)
     - the two-flop reset synchronizer and the input register
   * - ``rst_lnk_n``
     - 3 ``clk_lnk`` cycles (30 ns)
     - the two-flop reset synchronizer and the output register

The handshakes then complete on their own within 20 cycles of the slower
clock after the release, or after the later release when both resets
overlap, plus the time the link takes to accept a pending
beat and the aborted trailer. At power-up both resets must be asserted,
because the FIFO pointers and entries are cleared only through the
handshakes.

While the smp side is in reset or in either handshake, ``s_axis_tready``
is low. While the lnk side is in reset, ``m_axis_tvalid`` is low. No port
accepts a transfer while the logic behind it is in reset.

After ``rst_smp_n`` the ports show this:

- A word that ``m_axis`` is offering stays until it is taken.
- ``s_axis_tready`` falls at once. The rest of the smp side takes the
  reset at the second or third ``clk_smp`` edge after ``rst_smp_n`` is
  asserted, and the FIFO words written up to that edge are whole words of
  their frames. The framer sees the flush request at the second or third
  ``clk_lnk`` edge after that edge. Until then it takes words from the
  FIFO as usual, so up to seven more words can reach the port, and they
  may open a frame.
- If a frame is open at the port (its header sent and its trailer not), an
  aborted trailer follows. The rest of the FIFO is
  dropped, so the frames still waiting in it never appear.
- ``s_axis_tready`` rises once the handshake is complete. The settings
  and the record number are back at their reset values, so the next frame
  is record 0.

After ``rst_lnk_n`` the ports show this:

- ``m_axis_tvalid`` falls at once. The frame that was being sent is left
  without a trailer, and the receiver must discard it.
- The smp side drops every record in progress, including those complete
  in the ring but not yet sent, and ``s_axis_tready`` stays low until the
  handshake is complete, which is only after ``rst_lnk_n`` is released.
  The record numbers of the dropped records are not used again, so the
  frames can show a gap.
- The record open at the input is dropped. Its remaining beats count as
  dropped, so the next record's status has ``dropped`` set if any of them
  arrive.
- The first word after the handshake is a header.

A beat offered in the first cycle after ``rst_smp_n`` ends waits, because
``s_axis_tready`` stays low until the handshake is complete, and is taken
as usual once it rises. In the first cycle after ``rst_lnk_n`` ends,
``m_axis_tvalid`` is still low, and it stays low until a header follows the
handshake. The smp side sees the request of ``rst_lnk_n`` at the second or
third ``clk_smp`` edge after the reset is asserted, and the flush starts at
the next edge. Beats accepted before that belong to the records in
progress and are dropped with them, and ``s_axis_tready`` is low from then
until the handshake is complete. One or two beats that are still in the
input and holding registers when the flush starts are handled after it: a
configuration beat is decoded, a sample beat is dropped (and sets
``dropped``), and a beat with a first flag starts a record. The exact split depends on the crossing's timing, so a
testbench must accept either outcome for those beats.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write and a read on a bank port in one cycle
     - The write goes first, and the read waits for a cycle without a
       write. A row is written again only after its last read, so a read
       never meets a write of its own address. Nothing of this shows at
       the ports.
   * - a configuration beat during a record
     - The beat is decoded and held. It takes effect at the next first
       beat, and the open record keeps its own settings and header.
   * - two configuration beats before one first flag
     - Each beat sets all three fields, so the later one wins.
   * - a configuration beat while the ingest drops beats
     - The beat is decoded. Only sample beats are dropped.
   * - a first flag at beat ``i > 0`` against the open record
     - The beat waits in the holding register while the open record is
       filled with zeros and closed as ``cut``. It then starts the next
       record as beat 0. Beats are handled in the order they were
       accepted, so a configuration beat taken behind the held beat
       applies from the record after it.
   * - a full ring against the input
     - ``s_axis_tready`` is low until the row that the next beat needs is
       free. Nothing is lost.
   * - a full FIFO against the coder
     - The packer stalls the lanes, the reads wait, and the ring fills
       until the input is held. Nothing is lost.
   * - an smp-side flush against a pending output word
     - The word on the port is kept until it is taken, then the aborted
       trailer follows if a frame is open. A word already taken into the
       framer's skid register is dropped. The input stays held until the
       link has taken both.
   * - an smp-side flush against frames in the FIFO
     - They are dropped, apart from the words that the framer takes before
       it sees the request.
   * - a lnk-side flush against records in progress
     - They are dropped, and the open input record with them.
   * - both resets, overlapping in either order
     - Both handshakes run, in either order, and ``s_axis_tready`` stays
       low until both are complete. ``rst_lnk_n`` clears the pending word
       and the open frame, so an aborted trailer appears only if
       ``rst_smp_n`` came first and the link took the trailer before
       ``rst_lnk_n``. The first frame afterwards is record 0 with the
       reset settings.
   * - ``rst_lnk_n`` asserted just as the handshake after ``rst_smp_n``
       ends
     - The two flushes can run one after the other, because the request
       and the acknowledge cross in separate synchronizers, and
       ``s_axis_tready`` can be high for up to three cycles between them.
       Beats taken then follow the ``rst_lnk_n`` rule of section Resets.

Example
-------

We configure a length of one block (``n = 1``, so ``L = 64``), floor 0 and
group 2, and send one record as the first record after reset. Channel 0
has -32,768 at beat 0, +32,767 at beat 1 and -1 at beat 63, and the other
samples of every channel are 0.

.. list-table:: Input beats
   :header-rows: 1

   * - Beat
     - ``s_axis_tuser``
     - ``s_axis_tdata``
   * - configuration
     - 0b100
     - 0x20000
   * - 0
     - 0b001
     - 0x8000
   * - 1
     - 0b000
     - 0x7FFF
   * - 2 to 62
     - 0b000
     - 0
   * - 63
     - 0b010
     - 0xFFFF

Channel 0 is a worst-case block. Its exponent is 16, and no plane is zero.
Plane 15 has only bit 0 set (from -32,768), planes 14 to 1 only bit 1
(from 32,767), plane 0 bits 1 and 63, and the sign plane bits 0 and 63. The
block is the header 0x10 followed by 17 literals, 154 bytes (bytes 0 to
153). Channels 1 to 7 are all-zero blocks, each a header 0x00. The first of
them falls on byte 154, so five pads close its word, and each of the others
takes a whole word of one header and seven pads. The count is 154 + 6 +
6 x 8 = 208 bytes (0xD0), and no fill is needed.

.. list-table:: Output words
   :header-rows: 1

   * - Word
     - ``m_axis_tdata``
     - ``m_axis_tlast``
     - Content
   * - header
     - 0x0000_0000_0201_00A5
     - 0
     - 0xA5, floor 0, ``n`` = 1, group 2, record 0
   * - 0
     - 0x0000_0000_0001_8010
     - 0
     - header 0x10, literal tag, plane 15 begins
   * - 1
     - 0x0000_0000_0280_0000
     - 0
     - plane 15 ends, literal tag, plane 14 begins
   * - 2
     - 0x0000_0002_8000_0000
     - 0
     - planes 14 and 13
   * - 3
     - 0x0000_0280_0000_0000
     - 0
     - planes 13 and 12
   * - 4
     - 0x0002_8000_0000_0000
     - 0
     - planes 12 and 11
   * - 5
     - 0x0280_0000_0000_0000
     - 0
     - planes 11 and 10
   * - 6
     - 0x8000_0000_0000_0000
     - 0
     - plane 10 ends, literal tag
   * - 7
     - 0x0000_0000_0000_0002
     - 0
     - plane 9
   * - 8
     - 0x0000_0000_0000_0280
     - 0
     - literal tag, plane 8 begins
   * - 9
     - 0x0000_0000_0002_8000
     - 0
     - planes 8 and 7
   * - 10
     - 0x0000_0000_0280_0000
     - 0
     - planes 7 and 6
   * - 11
     - 0x0000_0002_8000_0000
     - 0
     - planes 6 and 5
   * - 12
     - 0x0000_0280_0000_0000
     - 0
     - planes 5 and 4
   * - 13
     - 0x0002_8000_0000_0000
     - 0
     - planes 4 and 3
   * - 14
     - 0x0280_0000_0000_0000
     - 0
     - planes 3 and 2
   * - 15
     - 0x8000_0000_0000_0000
     - 0
     - plane 2 ends, literal tag
   * - 16
     - 0x0000_0000_0000_0002
     - 0
     - plane 1
   * - 17
     - 0x0000_0000_0000_0280
     - 0
     - literal tag, plane 0 begins
   * - 18
     - 0x0000_0000_0001_8080
     - 0
     - plane 0 ends with 0x80, literal tag, sign plane begins
   * - 19
     - 0xFFFF_FFFF_FF00_8000
     - 0
     - sign plane ends with 0x80, channel 1 header 0x00, five pads
   * - 20 to 25
     - 0xFFFF_FFFF_FFFF_FF00
     - 0
     - channels 2 to 7, one header and seven pads each
   * - trailer
     - 0x0000_0000_00D0_005A
     - 1
     - 0x5A, status 0, count 208, record 0

Each literal is 9 bytes, so the pattern moves up one byte with every
word. The frame is 28 words, and the reference model gives the same words
for these beats.

Integration notes
-----------------

**Clocks.** ``clk_smp`` and ``scan_clk`` enter at the east end of the
north edge, next to the clock generator, and ``clk_lnk`` enters on the
east edge at the spine. ``clk_smp`` must be high for 45% to 55% of its
period, because the SRAM read path has only the low time. ``clk_smp`` and
``clk_lnk`` are asynchronous to each other. The insertion delay of each
tree is held to 3.5 ns (``clk_smp``) and 3.0 ns (``clk_lnk``) to match the
neighbours' trees.

.. list-table:: Clock latency at the port registers, ns at ss / tt / ff (run route_spine)
   :header-rows: 1

   * - Ports
     - Clock
     - Latency
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tuser``
     - clk_smp
     - 3.40-3.65 / 1.94-2.08 / 1.25-1.34
   * - ``s_axis_tready``
     - clk_smp
     - 3.65 / 2.08 / 1.34
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - clk_lnk
     - 1.83-1.95 / 1.01-1.09 / 0.66-0.72
   * - ``m_axis_tready``
     - clk_lnk
     - 1.83-1.95 / 1.01-1.09 / 0.66-0.72
   * - ``scan_in``
     - scan_clk
     - 3.55-4.42 / 1.99-2.48 / 1.30-1.57
   * - ``scan_out``
     - scan_clk
     - 2.29-4.16 / 1.27-2.36 / 0.83-1.52

These figures come from the project's clock-target check on the routed
layout of run route_spine, with parasitics extracted at each corner. That
layout still overflows its global route (see run record route_spine), so
its ``clk_smp`` tree is 1.3 ns later at ss than the built tree was before
routing, and the figures will move once the route is clean.

**Power.** The supply pins are the met5 straps, which run east to west
across the block, 1.6 µm wide at 27.2 µm pitch. The chip grid must line up
with them and feed each strap at both the west and the east edge. The
static drop limit of 3% of 1.8 V per rail is divided between the chip grid
and the block, so the chip top must budget its own drop against our
measured figure. Met5 carries only these straps, so no chip signal can
cross the block.

**Resets and test.** Both resets must be asserted at power-up, for at
least the lengths given above. In test mode the reset synchronizers are
bypassed, so the tester drives the resets directly. ``test_mode`` is
static, and ``scan_en`` is timed to ``scan_clk``.

**Hand-off views.** ``make handoff`` builds these from the routed database
into ``build/handoff/``, each timing model in a session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``pelite_bpc.gds``
     - cells and SRAM macros merged
   * - LEF
     - ``pelite_bpc.lef``
     - pins, met5 supply pins, li1 to met4 obstructed
   * - Liberty
     - ``pelite_bpc_MODE_CORNER.lib``
     - both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - Netlist
     - ``pelite_bpc.v``, ``pelite_bpc.pg.v``
     - with scan chains, clock trees and hold buffers, the second also
       with supply pins
   * - SPEF
     - ``pelite_bpc_CORNER.spef``
     - the sign-off extraction, maximum RC at ss, nominal at tt, minimum
       at ff
   * - SDC
     - ``pelite_bpc_MODE_CORNER.sdc``
     - stand-alone, with every port delay as a number for that corner

With them go the hold-buffer area, the worst hold slack by corner and mode,
and the clock latency at each port. The SRAMs have typical Liberty only, so
every figure at their pins at ss and ff, and the block Liberty at those
corners, are estimates.
