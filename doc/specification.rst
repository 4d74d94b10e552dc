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
     - band, west end
   * - Corner-turn buffer
     - clk_smp
     - write staging and rotator, eight banks, read sequencer with the row
       ring and the read credit, read rotator, block buffer
     - band, with the banks on both sides
   * - Sign-magnitude and exponent
     - clk_smp
     - converts one block into the magnitude register, finds its exponent
     - band
   * - Bit-plane lanes
     - clk_smp
     - ``LANES`` lanes (3 as built), each takes one plane a cycle with its
       all-zero flag
     - band
   * - Packer
     - clk_smp
     - tokens, the byte accumulator, up to two 64-bit words a cycle, frame
       header and trailer words
     - band
   * - Output FIFO and framer
     - clk_smp / clk_lnk
     - 16 entries of 128 bits, Gray pointers, the flush handshake, the
       output stream
     - band, east part and east end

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
half. A record costs ``L / 2`` write cycles and ``L / 2`` read cycles. A
block's reads start only once the block buffer is free, so while writes
take every other cycle a block is read in about ten cycles (up to 10.1 at
``n = 1``). The ring takes up
the difference during a record, and with two shots an average the reads
finish long before the next record.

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
edge. The credit costs no throughput inside a record, but each frame's
start leaves the link idle for up to seven cycles, because the next record
is read only once its descriptor is taken after the previous trailer.
With worst-case data and the link behind, the pace is then 15.4 cycles a
block plus that idle. At ``n = 1`` this is exactly the two-shot rate, so a
backlog left by a link stall is worked off only in pauses of the input.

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

``rst_smp_n`` and ``rst_lnk_n`` are asynchronous and active low, and each
is released through a two-flop reset synchronizer in its own domain. In
test mode the synchronizers are bypassed. Each reset clears only its own
domain's logic and its own port flops. ``rst_lnk_n`` is asserted at once.
``rst_smp_n`` is asserted at once only on the ``s_axis_tready`` flop. The
rest of the smp side takes it through the synchronizer's two flops, which
have no reset of their own, so it is asserted just after a ``clk_smp``
edge (``rtl/pelite_reset_sync_edge.v``). What the ports show during
and after each reset, and each reset's minimum length, are given in the
Pelite-BPC interface, section Resets.

The FIFO write pointer and the FIFO entries are not cleared by
``rst_smp_n``. If the pointer fell to zero at the reset, the link side
could see the new pointer before the flush request and read a stale entry.
They are cleared inside the flush handshake instead, after the link side
has stopped reading. Their inputs come through logic from registers that
the reset clears (the flush and request flops, the packer), so an
assertion between two edges could reach them just before an edge: the
pointer could then advance over an entry that is not written, or an entry
could take a half-cleared word, and the link side could read it before
the request. Asserted just after an edge, the reset gives every register
outside it a whole cycle, and a word written at that edge or earlier is
whole. The same holds for every other register that ``rst_smp_n`` leaves
uncleared, none of which has to keep its state across the reset. On the
link side nothing has to survive ``rst_lnk_n``, since the framer restarts
and the smp side drops the FIFO's contents, so that reset stays
asynchronous.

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
     - both trees, through the root selects, in test mode

The SRAM read data leaves on the falling edge of ``clk_smp`` and is
captured by the next rising edge, so the read path has only the clock's
low time. The functional constraints put the falling edge at 55% of the
period (6.875 ns), which leaves a low time of 5.625 ns.

``clk_smp`` and ``clk_lnk`` are asynchronous. Each root has a clock select
that passes ``scan_clk`` when ``test_mode`` is high: a NAND pair on
``clk_smp`` and a mux on ``clk_lnk``.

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
     - 5.625 - 1.16 (access, est.) - 0.375 - 0.3 = 3.8 ns (est.), plus
       the lead of the far banks' ``clk0`` over the block buffer's clock
     - the ``dout0`` buffers in the pin-buffer rows, about 1.4 to 1.5 mm
       of buffered wire from the farthest bank to the block buffer in the
       middle of the band (est.), and the 8:1 read rotator
   * - Packer byte offset
     - one cycle, 12.5 - 0.375 - 0.3 = 11.8 ns
     - the sum of the header and ``LANES`` token lengths with the offset,
       and the room test that stalls the lanes
   * - Last read to first FIFO word
     - 10 cycles
     - 7 with an empty pipeline (see Unit pipeline)
   * - West inputs, pin to ingest register
     - 12.5 - 5.0 - 0.375 = 7.125 ns
     - input buffers and the wire from the west edge into the band's west
       end
   * - ``s_axis_tready``, flop to pin
     - 12.5 - 5.6 - 0.375 = 6.525 ns
     - clock to output and the wire to the west edge
   * - East outputs, flop to pin
     - 10.0 - 5.0 - 0.3 = 4.7 ns
     - clock to output and the wire to the east edge in the band's east
       end
   * - ``m_axis_tready``, pin to skid enables
     - 10.0 - 4.5 - 0.3 = 5.2 ns
     - the enables of the output register and its skid buffer
   * - Clock crossings
     - 8 ns
     - Gray pointers, the flush request and acknowledge, FIFO entry data

The read path has only the low phase of ``clk_smp``, 12.5 x 0.45 =
5.625 ns with the clock high for 55% of the period (see Clocks and modes).
The macro has a typical view only (1.80 V, 25 C). Its access at ss is
taken as the typical Liberty's largest figure, 0.529 ns, times 2.2: the
kit's cells slow down from tt to ss, 1.60 V, 100 C by 1.79 to 1.95 for a
flop's clock to output and by up to 2.08 for a two-high NMOS stack
(``nand2_1`` falling), at 0.01 to 0.05 pF, and the access is a clocked
path through such a stack, so 2.1, times the 1.05 of on-chip variation
that every cell carries. The constraints derate the macro's own delays by
2.2 at ss and by 1.10 at tt and ff, and by 0.90 for hold at every corner.
Every read-path figure rests on this factor and is an estimate.

The block buffer sits in the middle of the band, where the read rotator
gathers all eight banks. The farthest ``dout0`` pins are those of NW, N3
and S1, at the corners of the bank array, and each of them is about 1.4 to
1.5 mm of wire from the block buffer (est.). That wire must be buffered.
The budget is counted from the far bank's ``clk0``, so a block-buffer
clock that arrives earlier than that ``clk0`` takes its lead off the 3.8 ns
(design review finding F4), and a ``clk0`` that leads the block buffer adds
its lead. The clock tree therefore puts every ``clk0`` at the early end of
the registers' arrivals (see Clock trees).

``s_axis_tready`` and every ``m_axis`` output come from a flop, and the
ready inputs reach only enables, so no port path passes through the logic.

Clock trees
-----------

``clk_smp`` enters at the top of the east edge, at the northeast corner,
where the clock generator's wire arrives, and ``scan_clk`` enters beside
it. The input is on the west edge and the banks fill the middle, so the
farthest sinks (NW's and S1's ``clk0`` and the ingest registers in the
band's west end) are about 3 mm of wire from the pin (est.). Both clocks
run from their pins down N3's back clearance to the root cells at the
band's northeast corner, 40 µm inside the core's east edge and 40 µm below
N3's data edge, clear of its pin-buffer rows and keep-out.

.. list-table:: Root cells
   :header-rows: 1

   * - Clock
     - Port load
     - Placed
   * - clk_smp
     - its clock select only, a NAND pair (``nand2_4`` into ``nand2_8``,
       select from ``test_mode``), which serves as the port buffer
     - at the band's northeast corner
   * - clk_lnk
     - its root mux only (``mux2_8``), which serves as the port buffer
     - at the ``clk_lnk`` pin, in the band's east end
   * - scan_clk
     - a ``clkbuf_8`` port buffer, which drives both roots
     - beside the ``clk_smp`` select

``scan_clk`` is the only clock port with a buffer of its own, because it
drives two roots some way apart. Each domain's reset synchronizer sits
beside its root. The ``clk_smp`` select is a NAND pair because its rising
and falling edges are alike. A ``mux2_8`` falls about 0.3 ns slower than
it rises at ss, and the SRAM read path, which starts on the falling edge,
would lose that much of its low phase at ``clk0``. This change was made
under the RTL freeze (see RTL freeze).

We build the ``clk_smp`` tree ourselves (``flow/cts.tcl``) as a balanced
tree fed from the middle of the band, so that every register sees the same
stages and nearly the same wire, and the skew holds at every corner
without delay stages. At the slow corner a ``clkinv_16`` takes about 0.3 to
0.4 ns with 0.2 to 0.3 pF of load, while a millimetre of met3 adds little
delay of its own, so the stage count and the load of each stage set the
insertion delay.

.. list-table:: clk_smp tree
   :header-rows: 1

   * - Level
     - Cells
     - Where
   * - long haul
     - one ``clkinv_16``
     - on the band's middle line, about 190 µm west of the root
   * - arms
     - two ``clkinv_16``
     - at the band's centre, one driving each half
   * - sides
     - two ``clkinv_16``
     - at the middle of each half
   * - branches
     - four ``clkinv_16``
     - each between two taps
   * - taps
     - eight ``clkinv_16``
     - one for each slice of the band
   * - first level
     - twelve ``clkinv_8`` on each tap, and one ``clkinv_8`` for each
       bank's ``clk0`` on the tap nearest its pin
     - at the centre of their share of the slice's leaves; a bank's
       beside its tap
   * - leaves
     - ``clkbuf_16`` for up to 16 free registers within 100 µm, a copy of
       the clock gate (``sdlclkp_4``) for up to 8 gated registers within
       50 µm, and one leaf for each bank's ``clk0``
     - at the centre of their registers

Every register is six inversions and one leaf from the root. The band is
cut into eight slices along x, each with half of its share from the
number of leaves and half from the band's length, so that no tap drives a
much longer wire than the others. Each clock gate is copied at the leaf
level, once for each set of its registers, and every copy shares the
gate's enable and ``scan_en``. An ``sdlclkp_4`` driving 16 pins and 0.27 mm
of wire gives an edge of about 0.22 ns at tt, against the sign-off's
150 ps at register clock pins, so a copy drives 8 pins at most.

Each bank's ``clk0`` has a leaf of its own, beside the register nearest
the pin because the pins face keep-outs, behind a first-level driver of
its own beside the tap nearest the pin. A driver with one load is early,
and its delay moves little between the placement estimate and the global
route; on a shared first-level driver the leaf took that driver's late
arrival. After the tree, the post-tree script chooses that leaf among
the clock buffers and clock delay buffers so that ``clk0`` lands nearest
the earliest register arrival of the whole tree at ss, and not before it.
The bank then leads the block buffer, whose gated registers are among the
latest, which adds to the read budget (see Timing budgets) and to the hold
margin at the SRAM inputs, and the tree's spread stays that of its
registers. Every ``clk0``
pin is on its bank's control edge, about 41 µm from the data edge: in the
control channel west of N1 to N3 and east of S1 to S3, near the east end of
NW's south edge and near the west end of SE's north edge, the last two
facing the band's ends.

The non-leaf clock nets are routed on met3 and met4 only, and the 17 nets
from the root to the taps get double spacing. The timing ECO after routing
leaves the tree as built: it adds or removes no clock stage and moves no
register to another leaf. Its first step sizes each ``clk0`` leaf again by
the same rule on the routed layout's extraction, since a clock delay
buffer's delay moves with the wiring.

The port registers of each stream sit on one branch: the ingest register
and the ``s_axis_tready`` flop in the band's west end, the output register,
its skid buffer and the ``m_axis_tready`` flop in its east end. Sign-off
checks their skew against the mean arrival.

``clk_lnk`` serves only the FIFO's read side and the framer, near its pin,
so its tree is short, and the tool's tree builder makes it.

.. list-table:: Clock tree targets
   :header-rows: 1

   * - Target
     - Limit
     - Estimate
     - Band floorplan
   * - Insertion delay, clk_smp
     - 3.5 ns at every corner
     - about 3 mm of wire to the farthest sinks, as far as on the spine,
       whose tree gave 3.47 ns at ss when built and 4.82 ns on its
       congested route (run route_spine)
     - balanced tree: 3.545 ns at ss after the tree and 3.562 ns on its
       global route (run balanced_tree, t6), not yet routed; the tree
       before it reached 4.633 ns at ss on the final layout (missed; run
       route_band, seventh pass, ECO rounds)
   * - Insertion delay, clk_lnk
     - 3.0 ns at every corner
     - 1.95 ns at ss on the routed spine (run route_spine)
     - 1.700 ns at ss after the tree, 1.762 ns on the routed layout (run
       route_band, fourth pass, sizing ECO)
   * - Skew within each domain
     - 0.6 ns at every corner
     -
     - balanced tree: clk_smp 0.473, 0.265 and 0.183 ns at ss, tt and ff
       on its global route (run balanced_tree, t6); the tree before it
       reached 1.646, 0.948 and 0.595 ns on the final layout (missed), and
       clk_lnk 0.106 ns at ss (run route_band, seventh pass, ECO rounds)
   * - Hold-buffer area
     - under 8% of standard-cell area, both modes, all three corners
     - 8% of the 419,001 µm² placed in run place_band is about
       33,500 µm² (est.)
     - 708 cells, 7,084 µm², 1.61% on the routed layout (run
       route_band, fourth pass, sizing ECO)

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
``clk_lnk`` flops are few, so they form the tail of the chain whose flops
lie nearest them, and only that chain crosses between the trees. Each
chain's ports sit on the north or south edge nearest its region.

In shift mode the resets bypass their synchronizers, the clock gates are
held open by ``scan_en``, and the SRAMs are deselected.

Floorplan
---------

The macros dominate. Eight banks of 683.1 x 416.54 µm take 2.276 mm², and
the cells need about 0.9 mm² more at 46% utilization. A 2:1 outline of
that size is about 1.3 mm tall, which leaves room for two rows of banks.

The first layout put three upright banks in the north row and five turned
banks in the south row, with a logic spine between them. A turned bank is
683.1 µm tall, so the spine got only 177 µm, about 660 horizontal tracks
on met1 and met3, while the placed design carried 812 to 869 nets across
each north-south cut through its middle. No placement on it could route
(design review finding L1). The banks now stand upright in both rows and
face each other across a central band, and the two banks that do not fit
the rows are turned at the northwest and southeast corners.

::

  ++--------+--+------------+-+------------+-+------------+-+ <- clk_smp, scan_clk
  ||        |  |            | |            | |            |:|
  || NW R90 |  |   N1 R0    | |   N2 R0    | |   N3 R0    |:|
  ||        |  |            | |            | |            |:|
  ||        |  |ctl         | |ctl         | |ctl         |:|
  ||    data|  +---data-----+ +---data-----+ +---data-----+:|
  ||        |                                  roots *      | <- rst_smp_n, test_mode, scan_en
  ||        |                                               | <> m_axis_*, clk_lnk, rst_lnk_n
  |+--ctl---+              band                             |
  |                                              +--ctl---+ |
  |-> s_axis_*                                   |        | |
  |                                              |        | |
  |+----data----+ +----data----+ +----data----+  |data    | |
  ||         ctl| |         ctl| |         ctl|  |        | |
  ||            | |            | |            |  | SE R270| |
  ||  S1 R180   | |  S2 R180   | |  S3 R180   |  |        | |
  ||            | |            | |            |  |        | |
  ++------------+-+------------+-+------------+--+--------+-+

The drawing is not to scale. Only port 0 is used. In R0 all its pins are
on the bottom and left edges of the macro: data on the bottom (``dout0``
141 to 530 µm from the corner), and clock, select, write enable and the
upper address bits on the left, 40 to 185 µm from the corner. Each bank is
turned so that these two edges face the band or a channel, and the edges
with port 1 pins face the core edge or a neighbour's back. Port 1 needs
only tie cells.

.. list-table:: Macros
   :header-rows: 1

   * - Bank
     - Site
     - Orientation
     - Data edge
     - Control edge
   * - bank0
     - NW, northwest corner
     - R90
     - east, on the band and the channel beside N1
     - south, on the band's west end
   * - bank1 to bank3
     - N1 to N3, north row
     - R0
     - south, on the band
     - west, in the control channel
   * - bank4 to bank6
     - S1 to S3, south row
     - R180
     - north, on the band
     - east, in the control channel
   * - bank7
     - SE, southeast corner
     - R270
     - west, on the band and the channel beside S3
     - north, on the band's east end

Every operation touches all eight banks, so any bank can take any site.
The floorplan script tries each orientation until ``clk0`` and
``dout0[0]`` are on the edges that the site wants. The south banks are
turned half a turn and not mirrored, so their ``clk0`` pins face east,
towards the clock roots. NW's data edge and N1's control channel share one
channel of 52 µm, and so do SE's data edge and S3's control channel.

**Deriving the outline.** Both rows have the same width: a back clearance
at each end, one turned bank, the shared channel beside it, three upright
banks, and between each two upright banks a back clearance and a control
channel.

``2 x 10 + 416.54 + 52 + 3 x 683.1 + 2 x (10 + 30) = 2,617.84 µm``

Each bank site is snapped to the 0.46 µm site grid, which can add up to a
site a bank, so the core is 2,619.70 µm wide. With the 10 µm core margin
(10.12 µm on the site grid) the die is 2,639.94 µm wide, and at 2:1 it is
1,319.20 µm tall once the core top is snapped to the 2.72 µm rows. That is
3.483 mm² (2.001:1), within the sign-off goal of at most 3.50 mm². The
row width, not the cell area, fixes the die, and the cell area only sets
how much of the band is kept out.

The banks of each row stand at their core edge, behind a back clearance.
The global router works on a 6.9 µm grid, and a bank's pins route best
when the routing cell that holds them is mostly open. Each bank therefore
stands a little further from its core edge than its back clearance, at the
next place where its top edge is 0.8 µm above a multiple of 6.9 µm. The
data pins of a north bank, on its bottom edge, then lie in a cell that is
5.16 µm open. The south banks carry their data pins on the top edge, in a
cell that the bank covers by 0.8 µm, where the router counts only one or
two vertical tracks. Moving them to 1.74 µm covered more of that cell and
made it worse (run route_band), so the south row stays at 0.8 µm and the
detailed router, which sees every track there, takes what the global
router leaves.

The band is what the two rows leave between their data edges, 439.06 µm.
At its ends it is what the corner banks leave, 172.50 µm under NW and
about 177 µm above SE (run place_band).

**Keep-outs.** Cells are placed in the band, in the control channels and
in the pin-buffer rows along every data edge. The rest is covered by hard
blockages, which count as halo:

- every back clearance, whether it lies between a bank and its core edge
  or between two banks
- the middle 10 µm of each shared channel, between the turned bank's
  12 µm of rows and the upright bank's 30 µm control channel
- a keep-out along the data edge of each upright bank, in the band, beyond
  a 2 µm halo and 12 µm of pin-buffer rows

Every channel above and below the band also lies under a soft blockage.
Global placement then keeps the logic in the band, so that the channels
hold only pin buffers and their mouths stay open for the wires.

The buffers for ``dout0`` (27.6 fF at most) and for the address pins
(40 ps slew) go in the pin-buffer rows and the control channels, within
about 70 µm of their pins. A pin that no cell can meet is listed with its
reason as a macro pin exception in the sign-off configuration.

The data-edge keep-outs bring the free area down to what 46% needs. The
flow takes the synthesized cell area with the extra area of the scan
flops, adds the 23% that placement added on the first placed run, and
divides it by 46% less the taps' share of the rows. What the core leaves
beyond that, once the banks with their halos and the other keep-outs are
taken off, is spread over the six data edges in whole rows. In run
place_band the core left 972,254 µm² against 927,400 µm² wanted, which
gives (972,254 - 927,400) / (6 x 683.1) = 10.94 µm, or four rows,
10.88 µm deep.

.. list-table:: Fixed sizes
   :header-rows: 1

   * - Item
     - Width
     - Of which keep-out
   * - Back clearance, at every edge with port 1 pins
     - 10 µm, up to 6.9 µm more at the north and south core edges
     - all of it
   * - Control channel, west of N1 to N3 and east of S1 to S3
     - 30 µm
     - none, under a soft blockage outside the band
   * - Shared channel, beside NW and SE
     - 52 µm, of which the upright bank's control channel takes 30 µm
     - the middle 10 µm
   * - Pin-buffer rows along each data edge
     - 12 µm
     - none
   * - Data-edge keep-out in the band
     - 10.88 µm (run place_band)
     - all of it
   * - Core margin
     - 10 µm (10.12 µm on the site grid, 10.88 µm on the rows)
     -

**Pins.** Horizontal pins are on met3 and vertical ones on met2. The
streams enter and leave at the two ends of the band:

.. list-table:: Pin sides
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``s_axis_*`` (133)
     - west
     - the band's west end, under NW, 2 µm clear of S1 and NW (about
       168 µm), on adjacent met3 tracks
   * - ``m_axis_*``, ``clk_lnk``, ``rst_lnk_n``
     - east
     - the band's east end, above SE, from 2 µm above SE to 24 µm below
       the north banks' data edge
   * - ``rst_smp_n``, ``test_mode``, ``scan_en``
     - east
     - the top 20 µm of the band's east end
   * - ``clk_smp``, ``scan_clk``
     - east
     - 2 to 12 µm below the core's top, at the northeast corner
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - north or south
     - the channel openings nearest each chain

At the pin placer's default of every second met3 track the 133 pins of the
input stream would need about 181 µm, so they take adjacent tracks.
``clk_smp`` and ``scan_clk`` sit where the clock generator's wire arrives,
and their wire runs down N3's back clearance to the root cells at the
band's northeast corner (see Clock trees). The scan ports start at the
north openings nearest eight equal slices of the die. Once the flops are
placed, the scan stitcher cuts them into eight chains, west to east, and
moves each chain's two ports to the edge nearest its flops, each on the
free met2 track in an opening nearest the chain's first or last flop. The
north and south edges have pins only where no bank stands behind them,
because the banks block met1 to met4.

The floorplan check in CI holds the placed design to this plan: the
utilization, the outline, the bank rows and orientations, the bank
heights on the router's grid, the keep-outs, band ends of at least
150 µm, the pin sides, the scan chains and the routing layers.

.. list-table:: Band floorplan, run place_band
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,639.94 x 1,319.20 µm (2.001:1, 3.483 mm²)
   * - Core
     - 2,619.70 x 1,297.44 µm
   * - Band
     - 439.06 µm, 172.50 µm at its ends
   * - Placed standard-cell area
     - 419,001 µm²
   * - Utilization outside macros and keep-outs
     - 44.9%
   * - Fullest north-south cut
     - 976 nets at x = 1,000 µm, 57% of its 1,711 horizontal tracks

Utilization came out 1.1 points under the target because placement added
less than the allowance measured on the spine. We counted the nets across
a north-south cut every 200 µm against the horizontal tracks on met1 and
met3 in the open height at that cut. No cut needs more than 57% of its
tracks, where the spine's middle cuts needed 123 to 132%. The sliced coder
that L1 held in reserve was therefore not needed, and the RTL stays at its
freeze.

Power grid
----------

The cell rows have met1 rails. Met4 straps of 1.6 µm at 27.14 µm pitch run
north to south over the logic (the band, its ends and the channels). Met5
straps of 1.6 µm at 27.2 µm pitch run east to west across the whole block,
over the banks too, at the pitch of the chip grid. They are the block's
supply pins and are fed at both ends where they join the chip grid.
Signals stay on li1 to met4.

Each SRAM has a ring of met3 and met4. On an upright bank (N1 to N3, S1 to
S3) the met4 sides run north to south and cross every met5 strap, which is
joined to them by vias. A turned bank (NW, SE) is different. Its met4 ring
sides run east to west along its north and south ends, parallel to the
met5 straps, so no regular strap is sure to land on them (design review
finding F1). Each turned bank therefore gets two met5 straps of its own,
one over the ground side at its south end and one over the power side at
its north end. Each runs from the core edge behind the bank across the
shared channel beside it, where the met4 straps of the channel and the
band tie it to the grid. Regular met5 straps within 2.4 µm of it are cut
over that span. A power strap laid 1.8 µm from a ground strap on the same
end is dropped by pdngen, so each end carries one net. These straps are off
the chip's pitch and are not supply pins.

The strips between a bank and the north or south core edge are 10 to 17 µm
tall, less than the met5 pitch, so a met4 strap there might find no met5
strap of its net. They get no met4 straps, and their rails are fed from
the channels beside them.

The limit is a static drop of 3% of 1.8 V per rail, 54 mV, with 6 mW in
each SRAM. Our drop adds to the drop of the chip grid in front of our strap
ends. The block is one level, so it keeps the full 3% as its own target,
and we hand over our figure so that the chip top can keep the sum of both
levels under the limit.

.. list-table:: Static drop per rail
   :header-rows: 1

   * - Source
     - VDD
     - VSS
   * - Estimate for the spine floorplan, before layout
     - about 13 mV (est.)
     - about 13 mV (est.)
   * - Run route_spine, rebuilt from a clean checkout
     - 13.8 mV, 0.77% (est.)
     - 14.2 mV, 0.79% (est.)
   * - Band floorplan
     - not measured yet
     - not measured yet

Both figures come from the spine. The estimate added 5 mV across the whole
block (48 mW in the SRAMs and 30 mW of logic over 47 straps of 46 Ω fed
at both ends), 11 mV over the spine's six straps and 2 mV along a turned
bank's ring. The route_spine figures are estimates because the SRAMs'
power comes from their typical Liberty and the 6 mW a bank, with the
supplies fed over all met5 pin shapes. The band will be measured by the IR
check of its first full sign-off run.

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
   * - credit
     - worst-case records of 1 to 8 blocks with a random one every fourth,
       at the full input rate, with ``m_axis_tready`` low for 23 to 200
       ``clk_lnk`` cycles after each record and once inside a long record
     - every output word against the model, and the ``clk_lnk`` cycle of
       each word against ``tests/cases/credit.cycles.hex``, which the run
       writes with ``+print_cycles``

The latency bound, the FIFO checks (no write into a full FIFO, no entry
without its low word, no read of an empty entry) and the other checks in
the RTL are assertions. Every bench run on the RTL executes them, but the
mutant runs and the gate-level runs do not. Sign-off reads the RTL for its
mutants without assertions, and the netlists do not contain them, because
the FIFO's assertions sit inside ```ifndef SYNTHESIS`` and synthesis
removes the coder's check logic, which drives no output. In those runs a
fault is caught only by the testbench's own checks.

The workload's activity also gives the power figure.

A zero-delay simulation cannot show the race that the reset and the FIFO
write pointer rule avoid after ``rst_smp_n``, so a testbench of its own,
``tb/pelite_bpc_race_tb.sv`` (``make check-race``, ten seeds), wraps the
bench and models it. At a ``clk_smp`` edge less than 1 ns after the
smp side's reset falls, the write pointer, its Gray copy and every entry's
clock gate and contents take their inputs from before or after the fall
(the pointers advanced with the entry unwritten, the entry written from
the cleared packer, or bit by bit), and the flush request reaches the
link's synchronizer 6 to 8 ns late while the Gray pointer goes at once.
Forty resets land 0.15 to 0.85 ns before edges that write headers, data
and trailers, and the bench's scoreboard judges the output. It reaches
inside the design, so it runs outside the sign-off's bench, on the RTL
only. It fails on the RTL that asserted the reset at once (every seed, a
stale word at a frame start) and passes on the RTL since, where the reset
falls just after an edge and the window never opens. That the reset's
tree meets its recovery and removal checks is the timing analysis's to
show. It does not model the ``s_axis_tready`` flop's own clear against
the ingest, a late pointer, skew on the acknowledge or read-pointer
crossings, or metastability. The 8 ns bound in the constraints still
orders the handshake edges.

Sign-off judges coverage and mutants with its own bars, mutants from the
first landing whose testbench passes and coverage from RTL freeze on. Our
own scripts add a scan shift simulation through every chain, a short
four-state simulation (Icarus) in which no control output is unknown after
reset, and the targets that sign-off does not measure: insertion delay,
skew, hold-buffer area, utilization and the clock latency at each port.

All twelve runs pass on the RTL at ``LANES`` = 3. The workload codes 768
blocks with no stall cycle in 13,141 ``clk_smp`` cycles, and the latency
assertions hold in every run. Coverage meets the bar of 90% of lines and
of branches. The mutant check catches 28 of 30 mutants over all modules
and 20 of 20 in control logic, against bars of 26 and 14. These figures
come from the bench, coverage and mutants checks of the ``signoff``
command.

The credit run catches the read credit's byte count off by one
(``pending_bytes``). After a link pause the FIFO's free entries meet the
credit exactly, and the mutant then holds a fourth read one cycle longer.
That changes nothing at the ports but the cycle at which later words
leave, so the run holds every word to the ``clk_lnk`` cycle recorded from
the frozen RTL.

Two mutants survive:

- The ingest's zero-fill flag (``filling``) without its reset cannot change
  an output. The flush register is set by the same reset, clears the flag
  at the first clock edge and masks every use of it until then. A proof
  (``make check-proofs``, abc pdr from a start of zeros, about 6.5
  minutes) shows that the ingest and the write stage give the same outputs
  with and without that reset in every cycle, with write data and address
  compared in write cycles. That the macro ignores data and address
  outside a write is argued from the RTL, not proved.
- The packer's first-step room test stuck at 1 cannot change an output
  either. Its condition needs a block's first step waiting with 16 or more
  bytes ahead of it while no data word can leave, that is while the
  record's header entry waits, the FIFO is full or a flush is on. A second
  proof (``make check-proofs``, 15 to 20 minutes) shows that the read
  credit never lets this happen outside a flush. It keeps the coder as
  written but for the magnitude register, whose OR of the magnitudes is
  left free with its bit length as the exponent. The FIFO's free count may
  rise to 16 at any time and falls only by the coder's writes or to zero
  for a flush. The proof fails within 18 cycles when the credit's FIFO
  term is removed. In a flush cycle the mutant may take the step, but the
  flush clears every pointer and valid flag at the same edge. The stage
  registers that the step loaded are loaded again with their next valid
  flag, and its accumulator bytes reach the FIFO only in the unused high
  half of an entry until a later step overwrites them. That part is argued
  from the RTL, not proved.

The bench also passes on the synthesized netlist and on the netlist of the
routed layout, from three random start states and from all ones (the
gatesim check of the first full sign-off run, route_spine). The layout figures in this document are
estimates where they are marked so.

RTL freeze
----------

The RTL is frozen at commit 0781f91, the three-lane design that every run
since has used. After the freeze an RTL change needs a reason from a
report, a review finding or a failing test, and names it. Finding L1 in
the Pelite-BPC design review (the spine's routing capacity) was the one
open fault that might have called for one. The band floorplan closed it
without an RTL change (run place_band).

Two changes have been made since. At commit c0b293c the ``clk_smp`` clock
select became a NAND pair (``rtl/pelite_clock_select.v``), for findings C1
and C3 of the Pelite-BPC design review, section Clock tree change: the
port then has one load, and the select's rising and falling edges are
alike at the SRAM clock pins. The testbench's twelve runs, coverage and the
mutant check were run again on that commit and gave the figures above, and
a proof (``tests/formal/clock_select_function.sby``) shows the new select
equal to the old mux's function.

At commit 3be7d31 ``rst_smp_n`` clears the smp side just after a
``clk_smp`` edge instead of at once (``rtl/pelite_reset_sync_edge.v``),
with only ``s_axis_tready`` cleared at once, for a failing case: an
assertion just before an edge could reach the FIFO write pointer and
entries, which the reset leaves uncleared, through the cleared flush,
request and packer registers, and put a stale or half-cleared word on
``m_axis`` (see Resets and flush). The reset race testbench
(``tb/pelite_bpc_race_tb.sv``, ``make check-race``) models that race and
fails on the RTL before the change. The testbench's runs, coverage and the
mutant check were run again on this commit and gave the figures above
(run record reset_edge). Equivalence is checked on the final netlist of
its layout.

The final outline is the die of the band floorplan: 2,639.94 x
1,319.20 µm (2.001:1, 3.483 mm²), with a core of 2,619.70 x 1,297.44 µm.
It follows from the width of the bank rows (see Floorplan), not from the
cell area, so it stays as long as the banks and channels do.
