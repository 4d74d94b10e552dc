Pelite-BPC specification
========================

Pelite-BPC is the bit-plane block compressor of the acquisition chip. It
takes averaged samples of eight receive channels on a 128-bit AXI4-Stream
(``s_axis_*``, clocked by ``clk_smp``), turns each channel's record into
blocks of 64 samples, codes every block as its exponent followed by its
significant bit planes, and sends the coded stream on a 64-bit AXI4-Stream
(``m_axis_*``, clocked by ``clk_lnk``). The level is named ``pelite_bpc``
and is hardened flat in sky130 (``sky130_fd_sc_hd``) with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. We keep it flat because a
partition would add abstracts and a flat timing step, and nothing in it is
reused.

This document and the Pelite-BPC interface are together the reference for
the RTL, the reference model in ``model/`` and the testbench. The interface
holds everything that is seen at the ports: the stream formats,
configuration beats, record framing, frames, resets with their minimum
lengths, and the outcome wherever two requests meet. This document says how
the block works inside and how it is laid out. Figures marked (est.) are
estimates that the first synthesis or the first layout will replace.

Data flow
---------

One input beat carries one time step of all eight channels. A record is the
eight channels' A-scans of one averaged firing, ``L = 64 n`` beats long,
where ``n`` (1 to 8) is the configured length in blocks. The record is
coded block by block in this order: block row 0 of channels 0 to 7, then
block row 1 of channels 0 to 7, and so on. Block row ``r`` of channel ``c``
holds samples ``64 r`` to ``64 r + 63`` of that channel.

At a record's first beat the ingest copies the held settings (plane floor,
length and group ID) and the record number into a record descriptor. The
descriptor travels with the record's rows. The read sequencer, the lanes,
the packer and the frame words take their values from it and never from
the live settings, because coding runs up to a record behind the input.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Placed in
   * - Ingest and configuration decode
     - clk_smp
     - input register, configuration beats, record framing, zero fill,
       record descriptors
     - west strip
   * - Corner-turn buffer
     - clk_smp
     - write staging and rotator, eight banks, read sequencer with the row
       ring and the read credit, read rotator, block buffer
     - spine, with the banks on both sides
   * - Sign-magnitude and exponent
     - clk_smp
     - converts one block into the magnitude register, finds its exponent
     - spine
   * - Bit-plane lanes
     - clk_smp
     - ``LANES`` lanes (3 as built), each takes one plane a cycle with its
       all-zero flag
     - spine
   * - Packer
     - clk_smp
     - tokens, the byte accumulator, up to two 64-bit words a cycle, frame
       header and trailer words
     - east end of the spine
   * - Output FIFO and framer
     - clk_smp / clk_lnk
     - 16 entries of 128 bits, Gray pointers, the flush handshake, the
       output stream
     - east column

``LANES`` is the only sizing parameter. Values from 3 to 6 are allowed. The
first synthesis gave 41,492 cells at four lanes and 38,656 at three, the
nearer to the planned 34,000, so the design is built with three.

Corner-turn memory
------------------

Each bank is one SRAM of 512 words of 32 bits. A word holds two
consecutive samples of one channel: bits 15:0 the even time step, bits
31:16 the odd one. Each channel owns 1,024 samples, which form a ring of
16 block rows of 64 samples (two halves of 512 at the full record length).

Pair ``p`` (0 to 31) of ring row ``r`` (0 to 15) of channel ``c`` lives in
bank ``(c + p) mod 8`` at address ``64 c + 4 r + (p >> 3)``.

- Write. When the second time step of pair ``p`` has arrived, one write
  cycle puts channel ``c``'s pair into bank ``(c + p) mod 8`` for all
  eight ``c`` at once (all four byte masks set).
- Read. Samples ``16 g`` to ``16 g + 15`` of channel ``c``, row ``r`` are
  one read cycle of all eight banks at address ``64 c + 4 r + g``. Bank
  ``b`` returns pair ``8 g + ((b - c) mod 8)``. A block is four read
  cycles, ``g`` = 0 to 3.
- Only port 0 of each macro is used. Port 1 is deselected (``csb1``
  high). Every operation touches all eight banks, so a write and a read
  never share a cycle. A write always goes ahead, and a read waits for a
  cycle without a write. At the full input rate writes take every other
  cycle.
- Rows are written in order around the ring. A record of ``n`` blocks
  takes ``n`` consecutive rows. A row is ready once its 32 pairs are
  written, and free again once all eight of its blocks have been read.
  The ingest stalls (``s_axis_tready`` low) only when the row that the
  next beat needs is not free.
- The SRAMs are deselected in test mode.

Because space comes back a row at a time, short records that follow a long
one start in rows that it has already freed, instead of waiting for a whole
half. A record costs ``L / 2`` write cycles and ``L / 2`` read cycles, so at
the full input rate the free cycles between writes are exactly enough for
one block every eight cycles.

Coding
------

For one block of 64 samples ``x[i]``:

- ``m[i] = |x[i]|`` (0 to 32,768, held in 16 bits, so -32,768
  gives ``0x8000``) and ``s[i] = 1`` when ``x[i] < 0``.
- The exponent ``e`` is the bit length of ``m[0] | m[1] | ... | m[63]``,
  0 to 16.
- With the record's floor ``f``, the coded planes are the magnitude
  planes ``e - 1`` down to ``f`` followed by the sign plane, when
  ``e > f``. When ``e <= f`` the block codes no plane. The number of coded
  planes is ``P = e - f + 1`` for ``e > f``, else 0 (at most 17).
- Plane ``q`` is the 64-bit word whose bit ``i`` is bit ``q`` of
  ``m[i]``. The sign plane's bit ``i`` is ``s[i]``.

A coded block is a header byte followed by tokens that cover its ``P``
planes in order.

.. list-table:: Bytes and tokens
   :header-rows: 1

   * - Token
     - Bytes
     - Meaning
   * - header
     - ``e`` (0x00 to 0x10)
     - first byte of every block
   * - literal
     - 0x80, then the plane's 8 bytes, bits 7:0 first
     - a plane that is not all zero
   * - zero run
     - ``0x40 + k`` (``k`` = 1 to 16)
     - ``k`` consecutive all-zero planes, the longest run possible
   * - pad
     - 0xFF
     - fills to a word boundary, found only where a header may stand

The first coded plane (plane ``e - 1``) is never zero, so a block with
planes starts with a literal and is at least 10 bytes long. A block with
no plane is its header alone. Such a block is followed by pad bytes up to
the next word boundary, unless its header is already the last byte of a
word. The pads belong to the block, also after a record's last block. They
keep a partial word from waiting for later blocks past the latency bound.
Worst-case data never pads.

The worst-case block (``e = 16``, no zero plane) is 1 + 17 x 9 = 154
bytes. Note that ``e = 16`` needs a sample of -32,768, since no other value
sets bit 15 of a magnitude.

How the coded bytes are framed into words on ``m_axis`` is given in the
Pelite-BPC interface, section Output frames.

Unit pipeline
-------------

We count ``clk_smp`` edges from the one at which the SRAMs register the
address of a block's fourth read (edge 0), as the latency assertions do.
The read sequencer raises a read combinationally, and each bank wrapper
registers it beside its macro one edge earlier, at edge -1 (``select_n``,
``write_n`` and ``address`` in ``pelite_sram_bank``). The read data leaves
the macros after the falling edge that follows edge 0. From there an empty
pipeline moves the block one register stage per edge, and the FIFO entry
that holds its header byte is written at edge 7.

.. list-table:: Stages from the last read to the FIFO
   :header-rows: 1

   * - Edge
     - Stage
     - Register loaded
     - Cycles a block stays
   * - 0
     - read
     - the SRAM input registers in every macro, and the block buffer's
       landing flops (channel, quarter and last flag of the read)
     - 4 read cycles, registered at edges -6, -4, -2 and 0 at the full
       input rate unless the credit holds the fourth read back
   * - 1
     - block buffer
     - one quarter register of 16 samples behind its own clock gate,
       loaded from ``dout0`` through the read rotator alone, and the
       block's fill flags
     - until the magnitude register takes the block
   * - 2
     - sign-magnitude and exponent
     - magnitude register: 64 magnitudes of 16 bits, 64 signs, the OR of
       the magnitudes, the OR of the signs and ``e``, all behind one clock
       gate
     - ``ceil(P / LANES)`` cycles (at least one), because the next block
       is loaded at the edge of the last lane step
   * - 3
     - planes
     - ``LANES`` plane registers, each with its all-zero flag and valid
       bit, and beside them the step's own fields (first step, header-only
       block, last step of the record, next plane zero, ``e`` and the
       step's byte bound)
     - one lane step a cycle
   * - 4
     - tokens
     - token register: each lane's token byte and plane, the number of
       literals and run bytes in front of each token, the step's byte
       length, and the run count carried to the next step
     - one lane step a cycle
   * - 5
     - compaction
     - step register: the header byte and the step's tokens at consecutive
       byte positions (unused bytes read 0xFF), with the step's length and
       its pad and last flags
     - one lane step a cycle
   * - 6
     - packer
     - packer accumulator (eight words, each step written at the byte
       offset), the byte offset and the occupancy
     - a step waits while the accumulator lacks room, and a block's first
       step also until at most 15 bytes are in front of it (at
       ``LANES`` = 3), so that its header leaves in the next entry
   * - 7
     - FIFO write
     - one FIFO entry (kind, a valid flag for each half and two words) and
       the write pointer. The words come straight from the accumulator
       through a word select, with no register between.
     - one entry a cycle

The exponent is found in the same cycle as the magnitudes, from their OR.
``P`` and the plane selects are decoded from ``e`` and the record's floor
in front of the plane registers, so neither has a stage of its own. The
header byte itself is formed from ``e`` in the compaction stage. Its entry
can leave at edge 7 because its word is complete as soon as the block's
first step is in the accumulator. A block with planes starts with at least
10 bytes, and a header-only block is padded to the word boundary. A
record's header entry goes ahead of its data entries, and with an empty
pipeline it has left long before, when the read sequencer took the
record's descriptor.

With ``LANES`` = 3, as synthesized, a worst-case block (``P`` = 17) takes
six lane steps and holds the magnitude register for six cycles, under the
eight that the input needs to deliver a block. The packer is slower than
the lanes. It writes at most two words a cycle, so 154 bytes take it 9.6
cycles, and the link, at 15.4 cycles a block, is slower again. With
worst-case data the link sets the pace through the FIFO.

The bound of 10 cycles leaves three cycles of queueing on top of the seven
of an empty pipeline. The read credit holds a block's fourth read until
the bytes and FIFO entries in front of it can clear within the bound with
one cycle to spare. The latency assertions in the coder
(``header_latency``, and ``second_header_latency`` for a second header in
a two-word entry) check the bound on every block, not this split into
stages.

Flow control and the latency bound
----------------------------------

Flow control runs back from the FIFO. The packer takes a whole lane step
(the header and the ``LANES`` tokens of one cycle) when its accumulator has
room for it, and otherwise stalls the lanes. The lanes stall the magnitude
register, and the magnitude register the block buffer.

The read sequencer starts a block's first three reads as soon as its row is
written and the block buffer is free, and holds the fourth until the read
credit allows. The credit holds this bound, which an assertion in the RTL checks
on every block in every simulation:

- The FIFO entry that holds a block's header byte is written at most 10
  ``clk_smp`` cycles after the rising edge at which its fourth read is
  registered by the SRAMs.

With an empty pipeline the header reaches the FIFO 7 cycles after that
edge. The credit must not cost throughput. At worst-case data the coder
keeps the FIFO ahead of the link, which then sets the pace at 15.4 cycles
a block.

.. list-table:: Rates
   :header-rows: 1

   * - Figure
     - Value
   * - Worst-case record, L = 512
     - 64 x 154 B = 9,856 B = 1,232 words, plus 2 frame words
   * - Shortest record period (two shots an average)
     - 2 x 512 cycles x 12.5 ns = 12.8 µs
   * - Link capacity in that period at 6.4 Gb/s
     - 1,280 words (worst-case load 96.4%)
   * - Worst-case record, L = 64
     - 154 words plus 2 against 160 in 128 cycles (97.5%)
   * - Lanes
     - ceil(17 / LANES) cycles a worst block (6 at LANES = 3)
   * - Packer output
     - up to 2 words a ``clk_smp`` cycle

The packer must write two words a cycle. At one word a worst-case record
of 512 would need 1,232 cycles against its period of 1,024. At a constant
record length the input never waits, because the coder finishes a
worst-case record long before its rows are needed again. After a change
from long to short records the ring holds the backlog.

Output FIFO and crossings
-------------------------

The FIFO holds 16 entries of 128 bits, each with a valid flag for each
64-bit half and a kind (header, data or trailer). The smp side writes at
most one entry a cycle. Header and trailer words use the low half alone.
The framer sends the low half, then the high half when it is valid, one
word per ``clk_lnk`` cycle while ``m_axis_tready`` allows. It starts a
frame only on a header entry and sets ``m_axis_tlast`` on a trailer.

The frame fields (group ID, record number, length and floor) are written
into the FIFO by the smp side, so the only signals that cross between the
clocks are the pointers, the entry data that they qualify, and the flush
request and acknowledge.

The pointers are 5-bit Gray counts, each passed through a two-flop
synchronizer. Entry data is read only when the synchronized write pointer
shows it, so the data crossing is qualified by the pointer. All crossing
paths are bounded by ``set_max_delay 8 -ignore_clock_latency`` and have no
hold check.

Resets and flush
----------------

``rst_smp_n`` and ``rst_lnk_n`` are asynchronous, active low, asserted at
once and released through a two-flop reset synchronizer in their own
domain. In test mode the synchronizer is bypassed. Each reset clears only
its own domain's logic and its own port flops. What the ports show during
and after each reset, and each reset's minimum length, are given in the
Pelite-BPC interface, section Resets.

The FIFO write pointer and the FIFO entries are not cleared by
``rst_smp_n``. If the pointer fell to zero at the reset, the link side
could see the new pointer before the flush request and read a stale entry.
They are cleared inside the flush handshake instead, after the link side
has stopped reading.

A reset of one domain reaches the other only as a flush request through a
synchronizer.

- smp-side flush (after ``rst_smp_n``). The request flop is set by the
  reset. The link side keeps a pending output beat until it is accepted,
  sends an aborted trailer if a frame is open, stops reading, sets its
  read pointer to zero and acknowledges. On the acknowledge the smp side
  sets its write pointer to zero, and one cycle later withdraws the
  request. The link side drops its acknowledge and reads again.
- lnk-side flush (after ``rst_lnk_n``). The request flop is set by the
  reset. The smp side abandons all records in progress. It stops its
  reads, releases every row, drops the descriptors and the coder pipeline,
  sets its write pointer to zero and acknowledges. The ingest restarts at
  the next first flag (a record that was open at the input is dropped, and
  its remaining beats count as dropped). The link side, whose read pointer
  the reset cleared, withdraws the request on the acknowledge, and the smp
  side drops its acknowledge. The framer then waits for a header entry.
- Both resets together run both handshakes, in either order.

Each pointer change is held for at least one cycle of its own clock before
the signal that announces it changes. With the 8 ns bound on every
crossing path, a pointer is therefore always seen no later than the
handshake edge behind it.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty setup / hold
     - Reaches
   * - clk_smp
     - ``clk_smp``
     - 12.5 ns, high for 45% to 55% of the period
     - 375 / 50 ps
     - ingest to packer, FIFO write side, all SRAM ``clk0`` pins
   * - clk_lnk
     - ``clk_lnk``
     - 10.0 ns
     - 300 / 50 ps
     - FIFO read side, framer
   * - scan_clk
     - ``scan_clk``
     - 40.0 ns
     - 375 / 50 ps
     - both trees, through the root muxes, in test mode

The SRAM read data leaves on the falling edge of ``clk_smp`` and is
captured by the next rising edge, so the read path has only the clock's
low time. The functional constraints put the falling edge at 55% of the
period (6.875 ns), which leaves a low time of 5.625 ns.

``clk_smp`` and ``clk_lnk`` are asynchronous. Each root has a clock mux
that selects ``scan_clk`` when ``test_mode`` is high.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks timed
   * - func
     - 0
     - 0
     - clk_smp, clk_lnk
   * - shift
     - 1
     - 1
     - scan_clk on both trees

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind a wrapper, with
the test enable on ``scan_en``: one for each FIFO entry, each block-buffer
quarter, the magnitude register and the write staging register.

Setup is timed at ss, 1.60 V, 100 C with OCV, and hold at ss, tt and ff,
in both modes.

Timing budgets
--------------

Three paths are fixed by the architecture, and the ports have their
budgets. The setup time of a flop at ss is taken as 0.3 ns (est.).

.. list-table:: Budgets at ss, 100 C
   :header-rows: 1

   * - Path
     - Budget
     - What has to fit
   * - SRAM read, from the falling edge to the block buffer
     - 5.625 - 0.58 (access, est.) - 0.375 - 0.3 = 4.4 ns (est.)
     - buffers in the channel rows, up to 1.5 mm of wire from the
       farthest bank to the middle of the spine, and the 8:1 read rotator
   * - Packer byte offset
     - one cycle, 12.5 - 0.375 - 0.3 = 11.8 ns
     - the sum of the header and ``LANES`` token lengths with the offset,
       and the room test that stalls the lanes
   * - Last read to first FIFO word
     - 10 cycles
     - 7 with an empty pipeline (see Unit pipeline)
   * - West inputs, pin to ingest register
     - 12.5 - 5.0 - 0.375 = 7.125 ns
     - input buffers and a short wire in the west strip
   * - ``s_axis_tready``, flop to pin
     - 12.5 - 5.6 - 0.375 = 6.525 ns
     - clock to output and the pin wire
   * - East outputs, flop to pin
     - 10.0 - 5.0 - 0.3 = 4.7 ns
     - clock to output and the pin wire
   * - ``m_axis_tready``, pin to skid enables
     - 10.0 - 4.5 - 0.3 = 5.2 ns
     - the enables of the output register and its skid buffer
   * - Clock crossings
     - 8 ns
     - Gray pointers, the flush request and acknowledge, FIFO entry data

The access time is the typical Liberty's largest figure, 0.529 ns, plus 10%
because the macro has no slow-corner model. The farthest read starts from
the last ``dout0`` pin of a south bank, 530 µm down its data channel, and
runs about 900 µm along the spine to the block buffer, which sits in the
middle of the spine above the S2 and S3 channel. The worst bank is then at
about 1.5 mm from it (est.).

``s_axis_tready`` and every ``m_axis`` output come from a flop, and the
ready inputs reach only enables, so no port path passes through the logic.

Clock trees
-----------

``clk_smp`` enters at the northeast corner, far from the input on the west
edge and from the banks in the middle. The stock tree would give the SRAM
clock pins a tree of their own, and hold at the SRAM inputs would then
cost many buffers. We therefore build the ``clk_smp`` tree ourselves
(``flow/cts.tcl``), so that every register is the same number of
``clkbuf_16`` stages from the root mux whatever its distance:

.. list-table:: clk_smp tree
   :header-rows: 1

   * - Level
     - Buffers
     - Where
   * - root
     - 4, one for each quarter of the sinks
     - beside the root mux
   * - repeater
     - one for each tap
     - halfway from the root to its tap
   * - tap
     - 12, about 200 sinks each
     - at the centre of its sinks
   * - leaf
     - one for every 28 sinks
     - at the centre of its sinks

At the slow corner a ``clkbuf_16`` stage takes about 0.5 ns with 0.25 pF
of load and over 1 ns with 0.8 pF, while the wire on met3 and met4 adds
little, so every net is kept short and the sinks are split by count, which
keeps the loads of each level alike. The clock gates hang on root buffers
of their own, shared by gates within 150 µm, and each gate drives a buffer
for every 280 flops and a leaf for every 28, so a gated branch has as many
stages below the root as a tap. After the tree, the post-tree script
measures the mean arrival of every tap, gate branch and SRAM buffer and puts
``clkbuf_16`` stages in front of the early ones until they land with the
latest tap, then trims leaves that are still early to smaller buffers.
This balance feeds each gate no earlier than the registers that launch its
enable, so the enable paths keep their cycle. The tree builder makes only
the ``clk_lnk`` tree.

Each bank's ``clk0`` pin has a leaf buffer of its own beside the register
nearest the pin, fed from that register's tap, which is the tap of the
spine flops beside the bank that drive its pins (address, data and
controls; the byte mask is tied high). The launch and the SRAM capture
then see nearly the same latency, and hold at the SRAM inputs needs few
buffers. On a leaf net the pin's own wire made ``clk0`` the latest sink by
0.2 ns at the slow corner. The read registers capture half a cycle after
the falling-edge launch, so their hold margin is large. The ``clk0`` pins
of the north banks are 41 µm up their control channels, and those of the
south banks sit on the spine edge next to their data channels.

The port registers of each stream sit on one branch: the ingest register
and the ``s_axis_tready`` flop in the west strip, the output register, its
skid buffer and the ``m_axis_tready`` flop near the east edge. Sign-off
checks their skew against the mean arrival.

``clk_lnk`` enters on the east edge with its root mux beside it and serves
only the east column. ``scan_clk`` enters next to ``clk_smp`` and drives
both root muxes, so the wire from it to the ``clk_lnk`` mux is kept short.

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Target
     - Limit
     - Estimate
   * - Insertion delay, clk_smp
     - 3.5 ns at every corner
     - 2.5 to 3 ns at ss for the farthest sink, about 3 mm of trunk
       from the corner (est.)
   * - Insertion delay, clk_lnk
     - 3.0 ns at every corner
     - about 1 ns (est.)
   * - Skew within each domain
     - 0.6 ns at every corner
     -
   * - Hold-buffer area
     - under 8% of standard-cell area, both modes, all three corners
     - 8% of 0.42 mm² is about 34,000 µm² (est.)

The SRAMs have typical Liberty only, so every setup and hold figure at the
SRAM pins at ss and ff rests on the typical model and is reported as an
estimate.

In shift mode one clock drives both trees, whose insertion delays differ
by about 2 ns (est.). Functional paths between the trees (a pointer or the
flush request into its synchronizer) are then hold-checked against that
difference. We do not change the design for them. Their hold buffers come
out of the same 8%, and the shift-mode hold report lists these paths on
their own.

Scan
----

Every flip-flop except the first stage of a synchronizer is a scan
flip-flop, in 8 chains (``scan_in[7:0]`` to ``scan_out[7:0]``) stitched by
location. A lockup latch (``sky130_fd_sc_hd__dlxtn_1``) sits wherever a
chain passes from one clock tree to the other. It is clocked by the tree
that the chain leaves and holds the data for half a period, which covers
the difference between the trees. The scan ports are declared in the RTL
with ``scan_out`` tied low, and the chains are inserted after synthesis.

We expect about 6,000 flops (est.), most of them in the FIFO (2,100), the
block buffer and the magnitude register (about 1,000 each). That is about
750 flops a chain, or 30 µs to load all chains at 25 MHz (est.). The
``clk_lnk`` flops are few, so they form the tail of one east-column chain,
and only that chain crosses between the trees. Each chain's ports sit on
the north or south edge nearest its region.

In shift mode the resets bypass their synchronizers, the clock gates are
held open by ``scan_en``, and the SRAMs are deselected.

Floorplan
---------

The macros dominate. Eight banks of 683.1 x 416.54 µm take 2.276 mm², and
the cells need about 0.9 mm² more at 46% utilization. A 2:1 outline of
that size is about 1.3 mm tall, which leaves room for two rows of banks
only. Four banks in a row (2.73 mm) do not fit the width, and a
three-by-three grid is about 1.37 mm tall with its channels, which would
force the utilization down to about 38%. We therefore place three banks in
the north row as drawn and five in the south row turned a quarter turn,
with the logic spine between them running west to east in the direction of
the data.

::

                                  north edge               clk_smp, scan_clk
  +--+---+--------+---+---+--------+---+---+--------+---+----+-----------+
  |  |ctl|   T0   |   |ctl|   T1   |   |ctl|   T2   |   | NE |           |
  |  |   +--data--+   |   +--data--+   |   +--data--+   |    |   east    |
  |W |                          spine                        |  column   |
  |  +-ctl-+----+-ctl-+---+-ctl-+----+-ctl-+---+-ctl-+------+           |
  |  | S0  |data| S1  |   | S2  |data| S3  |   | S4  |data  |           |
  |  |     | ch |     |   |     | ch |     |   |     | ch   |           |
  +--+-----+----+-----+---+-----+----+-----+---+-----+------+-----------+
   s_axis_* on the west edge                  m_axis_*, clk_lnk on the east
   at the spine                               edge at the spine

The drawing is not to scale. Only port 0 is used, and all its pins are on
the bottom and left edges of the macro as drawn (data on the bottom, clock,
select, write enable and the upper address bits on the left, 40 to 185 µm
from the corner). Port 1 needs only tie cells.

.. list-table:: Macros
   :header-rows: 1

   * - Site
     - Orientation
     - Data edge
     - Control edge
   * - T0, T1, T2 (north)
     - R0
     - south, on the spine
     - west, in the control channel
   * - S0, S2, S4 (south)
     - MYR90
     - east, in the data channel
     - north, on the spine
   * - S1, S3 (south)
     - R270
     - west, in the data channel
     - north, on the spine

Every operation touches all eight banks, so any bank can take any site. The
floorplan script places banks 0 to 2 in the north row and 3 to 7 in the
south row, west to east.

In the south row S0 and S1 share one data channel, S2 and S3 another, and
S4 has its own on its east side. The other sides of the turned banks face
the core edge or a neighbour's back. Their ``dout0`` pins lie 141 to
530 µm down the data channels. Each two-bank channel carries about 140
signals vertically on met2 and met4.

Cells may be placed in the spine, the west strip, the east column, the
northeast region, and in rows along every active macro edge. The spine
itself runs along the data edges of the north banks and the control edges
of the south banks. Each north control channel has 30 µm of rows along its
bank, and each south data channel 12 µm of rows along each data edge. The
buffers for ``dout0`` (27.6 fF at most) and for the address pins (40 ps
slew) go in these rows, within about 70 µm of their pins. A pin that no
cell can meet is listed with its reason as a macro pin exception in the
sign-off configuration. The rows beside the macros are short, so each gets
tap cells of its own.

Everything else around the macros is a placement keep-out and counts as
halo. Note that the north and south edges have pins only at channel ends
and over the strips, never over a bank, because the banks block met1 to
met4.

.. list-table:: Fixed sizes
   :header-rows: 1

   * - Item
     - Width
     - Of which keep-out
   * - North control channel (west of each north bank)
     - 30 µm, plus the western neighbour's back clearance
     - none
   * - South data channel between two banks
     - 70 µm
     - 46 µm between the two 12 µm strips of rows
   * - S4 data channel
     - 40 µm
     - 28 µm
   * - Back clearance, at every edge with port 1 pins
     - 10 µm
     - all of it
   * - Core margin
     - 10 µm
     -

The south row then needs 2,292.7 µm (five turned banks, two two-bank
channels, the S4 channel, two back-to-back clearances and one at the west
end of S0). The north row needs 2,169.3 µm, which leaves a northeast region
123.4 µm wide above the spine. The keep-outs add up to 0.160 mm².

**Deriving the spine height.** The core is
``10 + 683.1 + h + 416.54 + 10 = 1,119.64 + h`` µm tall, where ``h`` is the
spine height. The die is twice as wide as it is tall, so the core is
``2 (1,119.64 + h) + 20`` µm wide. The area that the macros and keep-outs
leave must hold the cells at 46%:

``A_cells / 0.46 = (2 (1,119.64 + h) + 20) (1,119.64 + h) - 2,276,308 - 159,581``

with areas in µm².

``h`` is the only unknown. Whatever width the south row leaves,
``2 h - 33.4`` µm, goes to the west strip and the east column, which run
the full height.

At 10 to 13 µm² a cell, which is usual for sky130hd logic with full scan,
34,000 cells need 0.34 to 0.44 mm². We work with 0.42 mm² (est.).

.. list-table:: Sizes against the cell area
   :header-rows: 1

   * - Cell area
     - Spine height
     - Die
     - West strip and east column together
   * - 0.35 mm²
     - 140 µm
     - 2,559 x 1,279 µm
     - 246 µm
   * - 0.42 mm² (est.)
     - 169 µm (est.)
     - 2,618 x 1,309 µm (est.)
     - 305 µm (est.)
   * - 0.60 mm²
     - 243 µm
     - 2,765 x 1,383 µm
     - 452 µm

The arrangement holds over that whole range. The split between the west
strip and the east column follows the measured area of the units placed in
each, so that the spine, the west strip and the east column each sit near
46%. At the estimate the west strip is about 40 µm wide and holds the
ingest, and the east column about 265 µm and holds the FIFO, the framer,
the ``clk_lnk`` root and the east end of the packer (est.). The northeast
region holds the ``clk_smp`` and ``scan_clk`` roots and their muxes. The
floorplan script computes ``h`` and the split from the synthesized netlist
by the same relation.

The 133 pins of the input stream fit in 181 µm at every second met3 track,
so they are centred on the spine at the west edge, next to the ingest
register. The output stream, ``clk_lnk`` and ``rst_lnk_n`` are centred on
the spine at the east edge. ``clk_smp`` and ``scan_clk`` enter at the east
end of the north edge, with ``rst_smp_n``, ``test_mode`` and ``scan_en``
beside them.

Power grid
----------

The cell rows have met1 rails. Met4 straps run north to south in the logic
regions (spine, west strip, east column, northeast region) and in every
south channel and gap. Met5 straps run east to west across the whole block,
over the banks too, at the pitch of the chip grid. They are the block's
supply pins and are fed at both ends where they join the chip grid. We use
the sky130hd values of 1.6 µm straps at 27.2 µm pitch on met5 and
27.14 µm on met4. Signals stay on li1 to met4.

Each SRAM has a ring of met3 and met4. On a north bank the met4 sides run
north to south and cross every met5 strap, which is joined to them by vias.
A turned bank is different. Its met4 ring sides run east to west along its
north and south ends, parallel to the met5 straps, so no regular strap is
sure to land on them. We therefore lay a pair of met5 straps exactly over
each of these two sides (VSS 2.23 µm and VDD 5.63 µm inside the bank edge,
one met5 pitch apart) and cut any regular strap that would come too close.
These pairs do not reach the block edge, because they would not line up
with the chip grid.

On their own, even if they were fed at both block edges, the two pairs
would carry all five south banks over 2.6 mm, a drop of about 48 mV per
rail. The met4 straps in every south channel and gap therefore join them
to all the met5 straps over the south row, which spreads the current.

The limit is a static drop of 3% of 1.8 V per rail, 54 mV, with 6 mW in
each SRAM. Our drop adds to the drop of the chip grid in front of our strap
ends, so the 54 mV is divided between the levels of the chip's hierarchy.
We hand over our own figure, and the chip top must keep the sum of both
levels under the limit.

.. list-table:: Static drop per rail (est.)
   :header-rows: 1

   * - Part
     - Derivation
     - Drop
   * - Whole block
     - 48 mW in the SRAMs and 30 mW of logic (est., until the workload
       gives its activity) is 43 mA, spread over 47 straps of 46 Ω end to
       end, fed at both ends, ``I R / (8 n)``
     - 5 mV
   * - Spine
     - up to 20 mW of logic on the six straps over the spine
     - 11 mV
   * - Turned bank ring
     - 1.7 mA along each ring pair, fed by the channel straps about
       430 µm apart
     - 2 mV

The worst point is in the spine, and a turned bank adds its ring drop
there, so we expect at most about 13 mV per rail (est.), a quarter of the
limit.

Verification
------------

The reference model in ``model/`` turns accepted input beats into output
words. It has no notion of time, so stalls, ready, FIFO occupancy and the
read credit are the testbench's to check. The self-checking testbench is
written from this document and the interface by someone other than the
RTL's author, and it compares every output word with the model.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - workload
     - eight worst-case records of 512 (every block at ``e = 16`` with no
       zero plane), then 32 worst-case records of 64, at the full input
       rate with two shots an average (each record's L beats follow L idle
       cycles), link always ready
     - Every word is checked. ``FIGURE stall_cycles`` (cycles with
       ``s_axis_tvalid`` high and ``s_axis_tready`` low) must be 0 and
       ``FIGURE blocks`` at least 512, and ``FIGURE cycles`` and the largest
       number of closed records waiting for the link (``FIGURE
       peak_records_waiting``) are printed. The run fails when the delay
       from a record's last beat to its trailer keeps growing at a constant
       length, for 512 and for 64.
   * - random, seeds 1 and 2
     - 36 records of random data, floor fields (some of 17 to 31, which
       count as 16) and lengths, gaps in ``s_axis_tvalid``, and
       ``m_axis_tready`` low in stretches. The seed also sets the
       ``clk_lnk`` phase.
     - every word
   * - config
     - floor and length changes in every gap at the shortest record
       period, configuration beats inside records and while the ingest
       drops beats, and one-block records back to back against a stalled
       link until the ring and the descriptor queue fill
     - every word, the header fields
   * - framing
     - early last, early first, both flags, missing last, beats past the
       length, beats before a first flag
     - every word, the status bits
   * - zeros
     - all-zero records, header-only blocks at floor 16 and after every
       byte offset in the word, random mixes at several floors
     - every word
   * - reset_smp
     - ``rst_smp_n`` at its minimum length in mid-traffic, with
       ``m_axis_tready`` low and the FIFO full, during a zero fill, at
       random moments under backpressure, and a beat offered in the first
       cycle after the reset ends
     - the pending beat, the aborted trailer, the next whole frame
   * - reset_lnk
     - ``rst_lnk_n`` at its minimum length at a header, mid-block, at a
       trailer held off by the link, between the two words of an entry,
       and with ``s_axis_tvalid`` high
     - ``s_axis_tready`` falls for the flush, and the next frame is whole
       and matches the model
   * - reset_both
     - both resets together at their minimum lengths from random points in
       traffic, the release moved by 2.3 ns a round so that it falls in
       every cycle of a pointer crossing
     - the first frame after both handshakes
   * - vectors
     - the model's mixed case (``tests/cases/mixed.in.hex``) beat for
       beat: every record length, several floors, worst-case, sparse and
       all-zero rows, configuration beats with framing flags, cut, short
       and unterminated records, with ``m_axis_tready`` random
     - every output word and ``m_axis_tlast`` against the model's output
       file (``mixed.out.hex``) in order, the word count, and the
       testbench's own frames against the same file
   * - test_mode
     - ``test_mode`` high with ``scan_en`` low and only ``scan_clk``
       running, as on a tester, so the reset synchronizers are bypassed.
       Short random records, ``rst_lnk_n`` while the port holds a word,
       ``rst_smp_n`` with a frame open, then both resets together.
     - The banks are deselected, so the data words are checked only for
       their number (at most 154 a block), and the header word and the
       trailer (all but its byte count) in full. The port rules during
       and after each reset apply as in every run.

The latency bound, the FIFO checks (no write into a full FIFO, no entry
without its low word, no read of an empty entry) and the other checks in
the RTL are assertions. Every bench run on the RTL executes them, but the
mutant runs and the gate-level runs do not. Sign-off reads the RTL for its
mutants without assertions, and the netlists do not contain them, because
the FIFO's assertions sit inside ```ifndef SYNTHESIS`` and synthesis
removes the coder's check logic, which drives no output. In those runs a
fault is caught only by the testbench's own checks.

The workload's activity also gives the power figure. A zero-delay
simulation cannot show the race that the FIFO write pointer rule avoids
after ``rst_smp_n``, so that rule rests on the 8 ns bound in the
constraints as well as on the reset runs.

Sign-off judges coverage and mutants with its own bars, mutants from the
first landing whose testbench passes and coverage from RTL freeze on. Our
own scripts add a scan shift simulation through every chain, a short
four-state simulation (Icarus) in which no control output is unknown after
reset, and the targets that sign-off does not measure: insertion delay,
skew, hold-buffer area, utilization and the clock latency at each port.

All eleven runs pass on the RTL at ``LANES`` = 3. The workload codes 768
blocks with no stall cycle in 13,141 ``clk_smp`` cycles, and the latency
assertions hold in every run. Coverage meets the bar of 90% of lines and
of branches. The mutant check catches 27 of 30 mutants over all modules
and 20 of 20 in control logic, against bars of 26 and 14. These figures
come from the bench, coverage and mutants checks of the ``signoff``
command.

Three mutants survive. The bench's author found that none of them changes
a word at the ports, but none is proved, because a formal proof timed out:

- The read credit's byte count (``pending_bytes``) off by one. It moves a
  read by a cycle, and ten runs compared side by side showed the same
  output.
- The packer's room test for a block's first step stuck at 1. Its
  condition never arose in any run or stress run.
- The ingest's zero-fill flag (``filling``) without a reset. The flush
  clears it at the first edge.

The bench also passes on the synthesized netlist and on the netlist of the
routed layout, from three random start states and from all ones (the
gatesim check of the first full sign-off run, route_spine). The layout figures in this document are
estimates where they are marked so.

RTL freeze
----------

The RTL is frozen at commit 0781f91, the three-lane design that every run
since has used. After the freeze an RTL change needs a reason from a
report, a review finding or a failing test, and names it. The one open
fault that may call for one is L1 in the Pelite-BPC design review (the
spine's routing capacity), whose candidate fix reworks the coder's plane
selection.

The final outline is the die of run place_spine: 2,627.06 x 1,319.20 µm
(1.991:1, 3.466 mm²), with a core of 2,606.82 x 1,297.44 µm, a spine of
176.9 µm, a west strip of 32.7 µm and an east column of 281.5 µm. It
follows from the cell area of this RTL by the relation in the Floorplan
section, so it stays as long as the RTL does.
