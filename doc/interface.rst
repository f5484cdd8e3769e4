##############################################################################
Climate-TFE interface
##############################################################################

.. sectnum::
   :suffix: .

``climate_tfe`` takes the STL tunnel from the IP front end on its west edge,
sends baseband packets to the modulator and takes its symbols back on the north
edge, and sends samples to the upconverter on the east edge. Registers are
reached over the register ring on the south edge. Bits are numbered from 0 at
the least significant end. Byte k of a 64-bit bus is ``[8k+7:8k]``, and
multi-byte fields inside packets are big-endian (network byte order).

==============================================================================
Ports
==============================================================================

Budgets are the outside share of the period, measured from the mean clock
arrival at the port registers. Every input goes to a register next to its pin
before any logic, and every output comes from a register next to its pin. The
exception is ``bb_tready``, which drives the load enable of the ``bb_`` output
registers through one gate, as AXI4-Stream needs. The parameter
``TAPS_PER_PHASE`` (default 12, accepted 12 to 24) changes no port.

West edge
---------

The west edge carries the tunnel from the front end and the time of day.

====================== ===== ======== ======= ======== ========================
Port                   Dir   Width    Clock   Budget   Description
====================== ===== ======== ======= ======== ========================
``tun_tdata``          in    64       core    4.3 ns   tunnel data, byte k of a
                                                       packet in lane k mod 8
``tun_tkeep``          in    8        core    4.3 ns   byte enables, all ones
                                                       but 0x0F on the last
                                                       word
``tun_tlast``          in    1        core    4.3 ns   last word of a tunnel
                                                       packet
``tun_tvalid``         in    1        core    4.3 ns   word valid
``tun_tready``         out   1        core    4.3 ns   word taken when high
                                                       with ``tun_tvalid``
``tod_seconds``        in    32       core    3.9 ns   number of the second
                                                       that begins at the
                                                       pulse, stable while
                                                       ``tod_pps`` is high
``tod_pps``            in    1        core    3.9 ns   one-cycle pulse at the
                                                       start of each second
====================== ===== ======== ======= ======== ========================

North edge
----------

The north edge carries the baseband packets to the modulator and the
modulator's symbols back.

====================== ===== ======== ======= ======== ========================
Port                   Dir   Width    Clock   Budget   Description
====================== ===== ======== ======= ======== ========================
``bb_tdata``           out   64       core    3.9 ns   baseband packet payload,
                                                       byte k in lane k mod 8
``bb_tkeep``           out   8        core    3.9 ns   byte enables, all ones
                                                       but on the last word
``bb_tlast``           out   1        core    3.9 ns   last word of a baseband
                                                       packet
``bb_tid``             out   6        core    3.9 ns   PLP number p, constant
                                                       through a packet
``bb_tvalid``          out   1        core    3.9 ns   word valid
``bb_tready``          in    1        core    3.9 ns   word taken when high
                                                       with ``bb_tvalid``
``ifft_i``, ``ifft_q`` in    16 each  core    4.8 ns   modulator sample, signed
``ifft_first``         in    1        core    4.8 ns   first sample of a
                                                       frame's first symbol
``ifft_frame``         in    8        core    4.8 ns   frame number, valid with
                                                       ``ifft_first``
``ifft_valid``         in    1        core    4.8 ns   sample valid
``ifft_ready``         out   1        core    4.8 ns   sample taken when high
                                                       with ``ifft_valid``
====================== ===== ======== ======= ======== ========================

East edge
---------

The east edge carries the output samples to the upconverter.

====================== ===== ======== ======= ======== ========================
Port                   Dir   Width    Clock   Budget   Description
====================== ===== ======== ======= ======== ========================
``duc_i``, ``duc_q``   out   16 each  core    5.3 ns   output sample, signed,
                                                       zero outside a frame
``duc_valid``          out   1        core    5.3 ns   one-cycle strobe every
                                                       15 cycles
``duc_frame``          out   1        core    5.3 ns   high from bootstrap
                                                       sample 0 to the last
                                                       sample of the frame
====================== ===== ======== ======= ======== ========================

South edge
----------

The south edge carries the clocks, resets, ring and scan. ``core_clk`` enters at
the southwest corner.

====================== ===== ======== ======= ======== ========================
Port                   Dir   Width    Clock   Budget   Description
====================== ===== ======== ======= ======== ========================
``core_clk``           in    1                         103.68 MHz
``core_rst_n``         in    1        async            core reset, active low
``ring_clk``           in    1                         25 MHz, asynchronous to
                                                       ``core_clk``
``ring_rst_n``         in    1        async            ring reset, active low
``ring_in_data``       in    16       ring    16 ns    ring word from the
                                                       previous node
``ring_in_valid``      in    1        ring    16 ns    ring word valid
``ring_out_data``      out   16       ring    16 ns    ring word to the next
                                                       node
``ring_out_valid``     out   1        ring    16 ns    ring word valid
``scan_en``            in    1        both    20%      scan shift enable, also
                                                       forces the clock gates
                                                       on
``scan_mode``          in    1        static  20%      test mode, bypasses the
                                                       reset synchronisers
``scan_in``            in    17       both    20%      chain inputs, bits 15:0
                                                       core chains, bit 16
                                                       ring chain
``scan_out``           out   17       both    20%      chain outputs, tied low
                                                       in the RTL and connected
                                                       by the flow
====================== ===== ======== ======= ======== ========================

==============================================================================
Transfers
==============================================================================

Tunnel in
---------

``tun_`` is AXI4-Stream. One AXI packet is one tunnel packet. A word moves in
a cycle in which ``tun_tvalid`` and ``tun_tready`` are both high.
``tun_tready`` is low while the core is in reset. Otherwise it comes from an
8-word input buffer and falls when more than 5 words are buffered. That
happens when a packet is held (see `Slot table`_), which a loss makes likely
because recovery keeps slots owned for longer, and briefly for packets shorter
than about 4 words. Up to 13 words of a held data packet and 15 of a held
parity packet are taken before ``tun_tready`` falls.
The tunnel formats are given in `Tunnel packet format`_.

Baseband out
------------

``bb_`` is AXI4-Stream. Each packet is the inner payload of one baseband packet
(UDP port 30000 + p), at most 8,192 bytes and never empty, with ``bb_tid`` = p.
The block keeps ``bb_tvalid`` and the data stable until ``bb_tready`` is high.
``bb_tready`` may be low for any time, and the tunnel then fills and holds
``tun_tready`` low. When a lost tunnel packet cuts an inner packet whose first
words have already gone out, the packet ends with ``bb_tlast`` on the last word
sent, with ``bb_tkeep`` all ones, so the modulator can see a short packet. It
is counted as an inner packet dropped.

Time of day
-----------

If ``tod_pps`` is high at the clock edge that ends cycle c0, the sample tick
with count 0 is in cycle c0 + 2, and ``duc_valid`` for sample n of that second
is high in cycle c0 + 4 + 15n. ``tod_seconds`` is read in the cycle of the
pulse. Without a pulse the grid runs on and wraps after sample 6,911,999. A
pulse always restarts the grid.

A pulse on the grid's own phase moves no strobe. When a pulse moves the grid
inside a frame, the frame goes on sample after sample, and the strobe and
``ifft_ready`` of the sample period in which the grid moves are free. That
period's slot can then carry a sample other than the frame's, and the
modulator's later samples of the frame can go out one slot late.

Modulator in
------------

The modulator delivers each symbol as N samples, rotated so that the last Gs
samples come first, followed by samples 0 to N - Gs - 1. ``ifft_first`` marks
the first sample of a frame's first symbol and carries the frame number on
``ifft_frame``. For an output slot that needs a passed sample, ``ifft_ready``
is high for exactly one cycle, the cycle before the slot's sample tick. With
the tick of sample n in cycle c0 + 2 + 15n, that is cycle c0 + 1 + 15n, and the
sample taken then is on ``duc_`` in cycle c0 + 4 + 15n, 3 cycles after the
handshake. If ``ifft_valid`` is low in that cycle, the slot sends a zero sample
and an underflow is counted. Samples of other frames are handled as `Modulator
frames`_ describes.

Output
------

``duc_valid`` is high for one cycle in every 15, at all times outside a core
reset. ``duc_i``, ``duc_q`` and ``duc_frame`` are valid with it. Sample s of a
frame scheduled at sample s carries bootstrap sample 0, the bootstrap takes
13,824 samples, and the preamble starts at s + 13,824 with no gap. A frame
symbol is N + Gs samples: the Gs guard samples, samples 0 to N - Gs - 1, and the
Gs samples replayed. ``duc_frame`` rises with bootstrap sample 0 and falls
after the last sample of the frame. A frame still running at the next frame's
bootstrap sample 0 is cut there. That slot belongs to the next frame, so the
cut frame gets no ``ifft_ready`` and counts no underflow in it.

A ``boot_start`` that comes while a bootstrap is still being produced starts
the bootstrap path over for the new frame, whose bootstrap is then exact from
sample 0. The path cannot produce both, so the running frame's bootstrap
samples from the one after the new ``boot_start`` tick to the one before the
new frame's sample 0 are sent as zero with ``duc_frame`` high. These are at
most 9 samples at the default ``TAPS_PER_PHASE`` of 12, one less than the
lead. The running frame's other samples before the cut, preamble samples
included, go out as usual.

==============================================================================
Tunnel packet format
==============================================================================

Outer header
------------

Every tunnel packet starts with a 12-byte RTP header, laid out below. The
payload starts at byte 12.

========= ========== ===========================================================
Byte      Bits       Field
========= ========== ===========================================================
0         7:6        version, must be 2
0         5:0        padding, extension, CSRC count, sent as 0, not checked
1         7          marker M, 1 exactly when the first-header offset is not
                     0xFFFF, not checked
1         6:0        payload type: 97 data, 96 column parity
2 to 3               sequence number SN
4 to 5               timestamp, high half, ignored
6 to 7               data packets: first-header offset, byte offset from the
                     payload start to the first inner header that starts in
                     this payload, a multiple of 8, or 0xFFFF for none
8 to 11              SSRC, ignored
========= ========== ===========================================================

A data packet carries 0 to 1,024 payload bytes from byte 12 on, in whole
8-byte words, so its last word has ``tun_tkeep`` = 0x0F. Payload byte j is
stored in lane j mod 8 of word j / 8 of its slot.

Column parity header
--------------------

A parity packet carries the FEC header of SMPTE ST 2022-1 in bytes 12 to 27,
and its parity payload from byte 28 on. The fields are laid out below.

========= ========== ===========================================================
Byte      Bits       Field
========= ========== ===========================================================
12 to 13             SNBase, low 16 bits
14 to 15             length recovery, XOR of the covered payload lengths
16                   E and PT recovery, ignored
17 to 19             mask, ignored
20 to 23             TS recovery, XOR of the covered timestamps, whose low
                     16 bits recover the first-header offset
24        7          N, ignored
24        6          D, must be 0 (column)
24        5:0        type and index, ignored
25                   offset L, must be 4
26                   NA, must be 4
27                   SNBase extension, ignored
========= ========== ===========================================================

The parity payload is the XOR of the four covered payloads, each padded with
zeros to the longest, 0 to 1,024 bytes in whole words. SNBase must lie in the first row of a
matrix (SNBase mod 16 below 4). The packet covers SNBase + 4k for k = 0 to 3,
and its column and parity slot are SNBase mod 4.

Dropped packets
---------------

A packet is dropped whole and counted as malformed when its version is not 2,
its payload type is not 96 or 97, it is shorter than its header (12 bytes, or
28 for parity), its payload is not a whole number of 8-byte words (last word
``tun_tkeep`` other than 0x0F), its payload exceeds 1,024 bytes, or it is a
parity packet with D = 1, L not 4, NA not 4, or SNBase outside the first row.
A malformed packet is counted as malformed only, whatever its SN, and it never
loads the emission pointer.

==============================================================================
Inner packet format
==============================================================================

The payloads of consecutive SNs form one byte stream. Each inner packet is a
40-byte header and a payload of 0 to 8,192 bytes, padded with zeros to a
multiple of 8 bytes. The header fields that the block reads are listed below,
by byte offset from the start of the inner packet. All other header bytes are
ignored.

========= =====================================================================
Bytes     Field
========= =====================================================================
2 to 3    IPv4 total length, 40 plus the payload length
22 to 23  UDP destination port: 30000 + p baseband PLP p (p = 0 to 63), 30064
          preamble (dropped, counted), 30065 timing (to the parser), any other
          value dropped and counted
40 on     payload
========= =====================================================================

==============================================================================
Timing packet format
==============================================================================

The timing packet is the 64-byte payload of an inner packet on port 30065, in
eight 64-bit words W0 to W7. Fields are bit ranges of the word value as it
appears on a 64-bit bus, with payload byte 0 of the word in bits 7:0. Reserved
bits are 0 and are not checked. The words are laid out below.

===== ======== ============================================================
Word  Bits     Field
===== ======== ============================================================
W0    31:0     emission time, seconds
W0    61:32    emission time, nanoseconds, below 10^9
W1    15:0     transmitter time offset, signed, units of 100 ns
W1    23:16    frame number
W1    36:24    TxID seed, 13 bits, nonzero
W1    43:40    TxID level, 0 = off
W1    50:48    number of subframes, 0 to 4
W1    51       time-aligned frame, 1 = excess samples used
W2    10:0     cyclic shift of bootstrap symbol 0
W2    26:16    cyclic shift of bootstrap symbol 1
W2    42:32    cyclic shift of bootstrap symbol 2
W2    58:48    cyclic shift of bootstrap symbol 3
W3             preamble segment, segment layout below
W4-W7          subframes 0 to 3, segment layout below
===== ======== ============================================================

Each of W3 to W7 describes one segment, with the fields below. Subframes at or
beyond the number of subframes are ignored.

======== ======================================================================
Bits     Field
======== ======================================================================
1:0      FFT size code: 0 = 8,192, 1 = 16,384, 2 = 32,768, 3 invalid
28:16    guard interval G in samples, 1 to 4,864
42:32    excess samples per symbol E, 0 to 1,280, used only in a time-aligned
         frame
59:48    symbol count, 1 to 4,095
======== ======================================================================

A packet is invalid, dropped and counted in ``FRAME_COUNT`` when it is not
exactly 8 words (a payload of 57 to 64 bytes fills 8 words and is valid),
nanoseconds are 10^9 or more, the TxID seed is 0, the number of subframes is
above 4, or a segment in use (W3, and W4 onwards up to the number
of subframes) has FFT code 3, G = 0, G above 4,864, G + E above 6,144, or a
symbol count of 0. G + E is checked whether or not the frame is time-aligned.
Words after the eighth are read through ``tlast`` and dropped with the
packet.

==============================================================================
Ring
==============================================================================

Frame format
------------

A ring frame is six 16-bit words, with ``ring_in_valid`` or ``ring_out_valid``
high on all six and low for at least one cycle between frames. The words are
laid out below.

===== ======== ============================================================
Word  Bits     Field
===== ======== ============================================================
W0    15:14    kind: 0 read request, 1 write request, 2 response OK, 3
               response error
W0    13:8     node address, 6'h05 for this node (``tfe_pkg::RING_NODE``)
W0    7:0      tag
W1    15:0     register address
W2    15:0     data bits 15:0
W3    15:0     data bits 31:16
W4    15:0     data bits 47:32
W5    15:0     data bits 63:48
===== ======== ============================================================

Node behaviour
--------------

A frame starts with the first valid word after an idle cycle. A request
(kind 0 or 1) addressed to node 5 is taken off the ring and executed once
exactly six words have arrived and are followed by an idle cycle. The response
carries node address 5, the request's tag and register address, and the read
data, or zeros for a write and for every error. It goes out at the next frame
boundary, ahead of frames waiting to be forwarded.

Every other frame, responses addressed to node 5 included, is forwarded
unchanged and in order, 3 ring cycles from pin to pin when no response is
being sent. Forwarded frames wait in an 8-word buffer while a response goes
out. Every frame that the node sends is followed by at least one idle cycle,
and ``ring_out_data`` holds its last value while ``ring_out_valid`` is low.

The ring master must send at most one request to this node before its response
returns and must leave one idle cycle between frames. The buffer cannot
overflow under these rules. A request to node 5 of another length, or one that
arrives before the previous response has gone out, is taken off and dropped
without a response. Frames in flight when a ring reset is asserted are lost,
and input during a ring reset is ignored. The first cycle after a ring reset
counts as idle, so a frame cut by the reset is never executed.

==============================================================================
Registers
==============================================================================

Registers are 64 bits wide at word addresses. The register map is listed
below.

========== ================ ====== ======================= ===================
Address    Name             Access Reset                   Fields
========== ================ ====== ======================= ===================
0x0000     ID               RO     0x5446_4531_0001_0000   identifier
0x0001     TUNNEL_WAIT      RW     0x0000_0000_000F_D200   [31:0] column wait
                                                           in core cycles
                                                           (10 ms)
0x0002     TUNNEL_COUNT     RO     0                       tunnel counters
0x0003     TUNNEL_COUNT2    RO     0                       tunnel counters
0x0004     FRAME_COUNT      RO     0                       frame counters
0x0005     EMIT_COUNT       RO     0                       emitter counters
0x1000     BOOT_LOAD        WO                             base symbol words
                                                           (0x1000 to 0x1FFF)
========== ================ ====== ======================= ===================

The counter fields are listed below. Each counter is 16 bits, counts one event
per cycle, and saturates at 0xFFFF. Unlisted bits read as 0, and the bits 63:32
of ``TUNNEL_WAIT`` read as 0 and are ignored on a write.

============== ======== ======================================================
Register       Bits     Counter
============== ======== ======================================================
TUNNEL_COUNT   15:0     data packets dropped as old (behind the pointer)
TUNNEL_COUNT   31:16    data packets dropped as duplicates
TUNNEL_COUNT   47:32    SNs skipped as lost
TUNNEL_COUNT   63:48    packets rebuilt from parity
TUNNEL_COUNT2  15:0     malformed tunnel packets
TUNNEL_COUNT2  31:16    parity packets dropped (late, repeated, too far ahead)
TUNNEL_COUNT2  47:32    resynchronisations
TUNNEL_COUNT2  63:48    inner packets dropped (preamble, other port, empty,
                        IPv4 length below 40, cut by a lost tunnel packet).
                        A packet dropped for its port that a lost tunnel
                        packet then cuts counts twice.
FRAME_COUNT    15:0     frames started
FRAME_COUNT    31:16    late records discarded
FRAME_COUNT    47:32    invalid timing packets
EMIT_COUNT     15:0     underflows (``ifft_valid`` low in a needed slot)
EMIT_COUNT     31:16    frames discarded as older than the scheduled one
============== ======== ======================================================

``BOOT_LOAD`` writes one 64-bit word of a base symbol: address bits 11:10 give
the symbol k and bits 9:0 the word w. Word w holds sample 2w in bits 31:0 and
sample 2w + 1 in bits 63:32, each with I in its low 16 bits and Q in its high
16 bits. The response is sent after the word is written.

Error responses
---------------

An access gets an error response (kind 3) and changes nothing, apart from
the cases in `Accesses cut by a reset`_, when it is:

* to an unmapped address (0x0006 to 0x0FFF, 0x2000 to 0xFFFF),
* a write to an RO register, or a read of ``BOOT_LOAD``,
* made while the core is in reset, or before the core has seen the request
  low after a core reset,
* a ``BOOT_LOAD`` write while a bootstrap is running.

A write to ``TUNNEL_WAIT`` takes effect in the cycle after the core handshake.
Counters are cleared only by a core reset, never by a read. A core reset sets
every register back to its reset value. A ring reset changes no register.

Accesses cut by a reset
-----------------------

The outcome of an access in flight when one domain is reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - core reset, acknowledge already seen by the ring side
     - OK response. The register effect is then cleared by the reset, but a
       ``BOOT_LOAD`` word stays written.
   * - core reset, acknowledge not yet seen
     - error response. A ``BOOT_LOAD`` word may still have been written, and
       repeating the write is harmless.
   * - access in the first cycles after a core reset
     - error response until the core has seen the request low, then executed
       normally
   * - ring reset
     - no response. The core runs the access whole or not at all, and never
       with changed address or data.
   * - access whose first word arrives before the ring reset has been
       released, two ``ring_clk`` edges after ``ring_rst_n`` rises
     - its frame is cut, and it is dropped without a response
   * - access that starts after the release
     - executed normally once its six words and an idle cycle have arrived


==============================================================================
Conflicts and ordering
==============================================================================

Matrix and parity banks
-----------------------

Ingress, recovery and reassembly share matrix0, matrix1 and parity, each a
single-port memory with one access a cycle. When more than one unit requests a
bank in the same cycle, the ingress write goes first, then recovery, then
reassembly, and a unit that loses waits for a later cycle. Because the matrix
banks alternate by word, an ingress burst at one word per cycle leaves every
other cycle of each matrix bank to the readers. Because the ingress write
always wins, the arbitration never lowers ``tun_tready`` directly. Slower
reading keeps slots owned for longer, and that holds later packets.

Slot table
----------

The slot table holds, for every data slot and parity slot, its state, SN or
SNBase, length and first-header offset. Ingress, recovery and reassembly can
change entries of it in the same cycle. The table applies them so that the
outcome is the one below, whatever their order within the cycle:

* The ingress claims a slot at a packet's header word and marks it valid at
  ``tun_tlast``. Recovery and reassembly never use a slot that is claimed and
  not yet valid. A pointer that reaches such a slot waits for it.
* A held packet is written as soon as its slot is released.
* A data packet for the missing SN of a column that is written before
  recovery of that column starts completes the column. Recovery then does not
  start, and the parity is not used.
* A data packet for an SN whose recovery is running or finished is a duplicate
  and is dropped and counted. Once the pointer has passed that SN, a late copy
  is dropped as old instead. Recovery never starts for an SN that is being
  received or whose header word is passed to the slot table in the same
  cycle.
* A parity packet for an SNBase whose parity slot is already full is dropped
  and counted as parity dropped, and so is parity whose SNBase is 32 or more
  ahead of the pointer. Parity whose column closes before its ``tun_tlast`` is
  freed at ``tun_tlast`` and counted the same way.
* Reassembly emits a rebuilt packet only after recovery has finished it.

Register writes and counters
----------------------------

Counters are read-only, so a write to one is an error and never meets a
counter update. A read returns the counter value as it stands in the cycle in
which the core takes the request. An event in that same cycle is counted and
appears in the next read. An increment is never lost, and a saturated counter
stays at 0xFFFF.

Base symbol loads during a bootstrap
------------------------------------

A bootstrap runs from its ``boot_start`` until its last sample has been
produced. For a frame scheduled at sample s, ``boot_start`` is raised on the
tick of sample s - 10, 150 cycles ahead, at the default ``TAPS_PER_PHASE`` of
12. The Climate-TFE specification gives this lead for every accepted value in
its Resampler section. A ``BOOT_LOAD`` write that reaches the core in that time
gets an error response and does not write the memory, so the bootstrap in
progress always reads the symbols that were loaded before it started. A load
that completes before ``boot_start`` is used by that bootstrap.

Timing packet while a record is pending
---------------------------------------

One frame record can be pending in the scheduler. A valid timing packet that
arrives while a record is pending is held in the parser, not dropped, until the
pending record starts. The parser then stalls its input, so a further timing
packet holds reassembly and, once the slots fill, ``tun_tready``. The front
end must therefore send a frame's timing packet after the previous frame's
bootstrap has started. A record's start tick is its ``boot_start`` tick (see
`Base symbol loads during a bootstrap`_). A record whose start tick has been
reached or passed while it is armed, about 48 cycles after the scheduler takes
it, is discarded and counted late, and so is one whose start tick a
``tod_pps`` pulse skips.

Modulator frames
----------------

At each ``ifft_first`` the emitter compares ``ifft_frame`` with the frame
number of the scheduled record, as d = (``ifft_frame`` - frame number) mod 256.
The outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - d = 0 at the first preamble slot
     - the frame is emitted after its bootstrap
   * - older, 128 <= d <= 255
     - the samples are taken and discarded, and each discarded ``ifft_first``
       is counted in ``EMIT_COUNT``. ``ifft_ready`` pulses at most once every
       3 cycles, in cycles 1 to 11 of a sample period (4 samples a period).
       A sample period runs from one sample tick (cycle 0) to the next.
   * - newer, 1 <= d <= 127
     - held with ``ifft_ready`` low until its own record is scheduled
   * - samples without ``ifft_first`` while no frame uses the port
     - taken and discarded at the same rate
   * - anything but the scheduled ``ifft_first`` at the first preamble slot
     - the frame is missed: it keeps its schedule with zero samples,
       ``duc_frame`` high and the TxID overlay, one underflow is counted, and
       its own symbols are discarded from then on
   * - ``ifft_first`` in the middle of a frame
     - held and not taken, and the slot sends a zero sample and counts an
       underflow
   * - before the first ``boot_start`` after a reset
     - nothing is taken or discarded

After a frame ends or is missed, frame number F + 1 is expected until the next
``boot_start`` names another. A frame whose bootstrap is still running when a
newer ``boot_start`` names another keeps its ``ifft_first`` held for its
preamble until it is cut. The emitter decides from the port as registered
one cycle earlier, so a sample that becomes valid less than 2 cycles before a
slot's ``ifft_ready`` cycle can be taken without its ``ifft_first`` being
checked. The modulator should therefore present a frame's first sample at
least 2 cycles before the slot's ``ifft_ready`` cycle.
