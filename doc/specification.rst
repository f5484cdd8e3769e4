##############################################################################
Climate-TFE specification
##############################################################################

.. sectnum::
   :suffix: .

==============================================================================
Design
==============================================================================

Climate-TFE is the STL timing and frame emission unit of the exciter. It takes
the studio-to-transmitter tunnel from the IP front end, rebuilds lost tunnel
packets from column parity, hands the baseband packets to the modulator core,
and turns each timing packet into a bootstrap that starts on an exactly
scheduled sample. The modulator's symbols follow the bootstrap with their guard
intervals inserted and the TxID overlay added, and the result goes to the
upconverter at one complex sample every 15 clock cycles.

The block is hardened flat in IHP SG13G2 as one level named ``tfe`` with the top
module ``climate_tfe``. It holds about 54,000 logic cells and 10,800
flip-flops at its first synthesis (run synth-1), against 31,000 planned, and
ten single-port kit SRAMs. A second level would add a budget split and flat timing
work and would save nothing at this size.

The names below are fixed. The sign-off limits and the flow scripts use them.

==================== ==========================================================
Item                 Names
==================== ==========================================================
Level                ``tfe`` (sign-off configuration ``signoff/tfe.toml``),
                     ECO configuration ``tfe_eco``, both on
                     ``signoff/tfe.limits.toml``
Clocks               ``core_clk`` 103.68 MHz (9.645 ns, 15 x 6.912 MHz),
                     ``ring_clk`` 25 MHz (40 ns), asynchronous to each other
Modes                ``func``, and ``shift`` (scan shift, both clocks at
                     20 MHz, ``scan_en`` = 1)
Resets               ``core_rst_n``, ``ring_rst_n``, active low, asserted
                     asynchronously, released through a synchroniser in their
                     own domain
Port prefixes        ``tun_`` ``tod_`` ``bb_`` ``ifft_`` ``duc_`` ``ring_``
                     ``scan_``
Parameter            ``TAPS_PER_PHASE``, resampler taps per phase, planned 16,
                     accepted 12 to 24, set to 12
==================== ==========================================================

The block follows the documents below. Where its own format differs from a
standard, the difference is stated in the section concerned as a requirement on
the front end, which must convert to this block's profile.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Document
     - Used for
   * - ATSC A/321, System Discovery and Signaling
     - bootstrap
   * - ATSC A/322, Physical Layer Protocol
     - frame, guard intervals
   * - ATSC A/324, Scheduler / Studio to Transmitter Link
     - tunnel, timing
   * - SMPTE ST 2022-1, Forward Error Correction for Real-Time Video/Audio
       Transport over IP Networks
     - column parity
   * - Design Optimization of Hardware Function Evaluation Units with
       Truncated Multipliers and Squarers (thesis, 2017)
     - sine and cosine
   * - Design of Low-Error Fixed-Width Multiplier for Convolution Computations
       (master's thesis, 2005)
     - truncated products
   * - A New Truncation Algorithm of Low Hardware Cost Multiplier (Periodicals
       of Engineering and Natural Sciences, vol. 10, no. 1, 2022)
     - truncated products

The front-end profile differs from the standards in these points:

* Inner packets are padded with zeros to a multiple of 8 bytes, and every
  tunnel payload is a whole number of 8-byte words.
* The first-header offset of a data packet is carried in the low 16 bits of the
  outer RTP timestamp. ATSC A/324, section 8, uses these header fields
  differently.
* The column parity matrix is always 4 columns by 4 rows, and a matrix starts at
  a sequence number that is a multiple of 16.
* The timing packet is this block's own 64-byte word layout (see `Timing
  packet`_), not the timing and management packet of ATSC A/324, section 8.
* The TxID sequence and amplitude table are this block's own (see `TxID`_).
* Each base symbol is loaded as time-domain samples, and the cyclic shift of
  each symbol is sent as an absolute sample shift in the timing packet.

==============================================================================
Units and pipeline
==============================================================================

Each unit is one RTL module, with more files where a unit has sub-blocks. The
unit list below gives the planned cell counts, which are estimates until the
first synthesis counts them.

=================== ============================ ================ ============
Unit                Module                       Memories         Planned
                                                                  cells
=================== ============================ ================ ============
Tunnel ingress      ``tfe_ingress``              matrix0,         4,500
                                                 matrix1, parity
Erasure recovery    ``tfe_recovery``             shared           1,500
Reassembly          ``tfe_reassembly``           shared           3,000
Timing parser       ``tfe_timing_parser``                         2,500
Frame scheduler     ``tfe_scheduler``                             2,500
Bootstrap sequencer ``tfe_bootstrap``            boot0 to boot3   2,000
Postfix rotator     ``tfe_rotator``,                              2,500
                    ``tfe_sincos``
Resampler           ``tfe_resampler``                             6,000
Frame emitter       ``tfe_emitter``,             guard0 to        3,000
                    ``tfe_txid``                 guard2
Ring node           ``tfe_ring_node``,                            3,500
                    ``tfe_regs``
=================== ============================ ================ ============

The ingress takes the tunnel at one 64-bit word per cycle, decodes the RTP and
FEC headers, keeps the slot and column tables, and writes payloads into the
matrix and parity memories. Recovery XORs the received packets of a column into
its parity slot. Reassembly reads the packets in sequence order, restores the
inner packets, sends baseband packets to ``bb_`` and timing payloads to the
parser. The parser checks a timing packet and holds its frame record. The
scheduler keeps the sample grid and converts the emission time into a start
tick. The bootstrap sequencer reads the base symbols at the signaled shift,
the rotator shifts segment B by one subcarrier, and the resampler converts
6.144 Msps to 6.912 Msps. The emitter sends the bootstrap, then the modulator's
symbols with guard intervals and TxID, to ``duc_``. The ring node carries
register traffic in ``ring_clk`` and hands it to the register file in
``core_clk``.

Wrappers hold every kit cell that the RTL names: ``tfe_sram_1024x64``,
``tfe_sram_512x64``, ``tfe_clock_gate`` (sg13g2_slgcp_1, test enable from
``scan_en``), ``tfe_sync`` (two flip-flops per bit) and ``tfe_reset_sync``.
Every port input is registered in the first stage that it reaches, and every
port output comes straight from a flip-flop. The one exception is
``bb_tready``, which drives the load enable of the ``bb_`` output registers
through one gate, because AXI4-Stream needs the ready of the same cycle to hold
or advance the data.

The resampler produces one output every 15 cycles. An output needs
``TAPS_PER_PHASE`` complex-by-real products, and two MAC lanes take at most 12
cycles at 24 taps and 8 cycles at 16 taps, so the throughput is the same across
the accepted range. The delay line, the coefficient ROM and the tap selection
grow with the parameter. After the first synthesis the parameter is set within
12 to 24 to come nearest 31,000 cells. If the count is still off, the planned
size is corrected, and nothing is padded or cut. The first synthesis counted
66,268 cells at 16 taps, so the parameter is set to 12, and the planned size
is corrected to the measured count of that run (run synth-1): 60,972 cells by
unit (tunnel 23,105, bootstrap path 21,239, scheduler 6,014, emitter 3,020,
registers and ring node 3,634, parser 1,335, SRAM wrappers 2,610) and
53,635 in the flat netlist.

==============================================================================
Memories
==============================================================================

All ten memories are single-port kit macros with a clock-to-output of 7.35 ns at
the slow corner. Each read is captured by the register in its wrapper and by
nothing else in that cycle, so read data appear two cycles after the request.
The memories and their use are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Instance
     - Macro
     - Contents
     - Access
   * - ``u_matrix0``, ``u_matrix1``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 16 slots of 128 words, even words in matrix0, odd words in matrix1
     - ingress writes, recovery and reassembly read
   * - ``u_parity``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4 parity slots of 128 words
     - ingress writes, recovery reads and writes in place, reassembly reads a
       rebuilt packet
   * - ``u_boot0`` to ``u_boot3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - base symbol k, 2,048 samples
     - ring writes, sequencer reads 4 words per 135 cycles on average
   * - ``u_guard0`` to ``u_guard2``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - guard samples of the current symbol, up to 6,144
     - emitter writes them as they pass and reads them back for the replay

The matrix banks alternate by word, so a line-rate burst of any packet length
leaves every other cycle of each bank to the readers. A reader slips at most one
cycle where a packet of odd length ends. Where requests meet on one bank in one
cycle, the ingress write goes first, then recovery, then reassembly.

In every wrapper the byte mask is tied to all ones, ``A_DLY`` is tied to 1, and
the BIST inputs are held inactive.

==============================================================================
Tunnel
==============================================================================

Packets and slots
-----------------

One AXI4-Stream packet on ``tun_`` is one tunnel packet: an outer RTP header of
12 bytes and its payload. The tunnel and its RTP header follow ATSC A/324,
section 8. Two payload types are used. Type 97 is a data packet with 0 to 1,024
payload bytes. Type 96 is a column parity packet, with the 16-byte FEC header of
SMPTE ST 2022-1 ahead of a parity payload of 0 to 1,024 bytes. Any other packet
type, an RTP version other than 2, a packet shorter than its header, a payload
that is not a whole number of 8-byte words, and a parity packet that is not a
column of 4 (D = 0, L = 4, NA = 4) are dropped whole and counted as
malformed. The exact byte layout is given in the interface
specification.

Sequence numbers (SN) are 16 bits and all arithmetic on them is modulo 65,536.
The matrix is always 4 columns by 4 rows, and a matrix starts at an SN that is a
multiple of 16. Data packet SN is stored in slot SN mod 16 and belongs to column
SN mod 4. A parity packet covers SNBase + 4k for k = 0 to 3, and its column
and parity slot are SNBase mod 4. SNBase must lie in the first row of a matrix
(SNBase mod 16 below 4), or the packet is malformed. Payloads are stored
realigned to byte 0 of a 128-word slot, so byte j of a payload is in lane
j mod 8 of slot word j / 8.

Admission
---------

The ingress compares every data packet with the emission pointer ``ptr``, the
SN that reassembly will emit next, by d = (SN - ptr) mod 65,536. The rules are
given in the table below. ``tun_tready`` comes from an 8-word input buffer and
falls when more than 5 words are buffered. The buffer then ends at 7 words,
the header, delay and write stages hold 4 more, and the 2 header words of a
data packet or 4 of a parity packet pass through ahead of the first payload
word. Up to 13 words of a held data packet and 15 of a held parity packet are
therefore taken before ``tun_tready`` goes low. It stays low until the packet
can be written, and nothing of the packet is written before then.

The input buffer entry that the next word may write is decoded one cycle
ahead, from ``tun_tready``, the alignment state and the write pointer, so the
registered ``tun_tvalid`` meets a single gate ahead of each entry's write
enable. Timed on the routed design of run signoff-1, the enable decoded in the
same cycle missed setup by 0.295 ns, because one register fanned out to all
584 buffer bits.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - d < 16, slot free
     - written, and the slot becomes valid at ``tun_tlast`` with its length
       and first-header offset
   * - d < 16, slot still owned by an older SN
     - held until the slot is released, then written
   * - 16 <= d < 32
     - held until d < 16 and the slot is released, then written
   * - 32 <= d < 32,768
     - resynchronisation. The packet is held. If its ``tun_tlast`` word is
       in the input buffer and the packet is malformed, it is dropped whole.
       Otherwise, once that word is in the buffer or the full buffer holds
       ``tun_tready`` low, ``ptr`` steps on without waiting through the last
       row of every column that holds a received packet or parity (at most
       32 steps). It emits valid or rebuilt packets and counts every other SN
       that it passes as lost, so a jump can count SNs that were never sent.
       The drain also waits for a recovery or a readout in progress. The
       packet stays held until the drain ends, even when ``ptr`` comes within
       32 of its SN. Then ``ptr`` is unloaded, and the packet is written and
       loads ``ptr`` as the first data packet after a core reset does.
   * - d >= 32,768 (behind the pointer)
     - dropped whole, counted as old
   * - d < 32 and SN already valid, or rebuilt or being rebuilt by recovery
     - dropped whole, counted as duplicate

A verdict that drops a packet is counted at the packet's ``tun_tlast``, once
the packet is known to be well formed, and a malformed packet is counted as
malformed only, whatever its SN. A resynchronisation is counted when its
packet loads ``ptr``. A drain that has begun for a packet that then proves
malformed still ends as above, so every slot is free, every SN of the owned
columns has been emitted or counted lost, reassembly has received a loss
marker and ``ptr`` is unloaded. The next well-formed data packet loads
``ptr``, and no resynchronisation is counted.

A parity packet is written to its column's parity slot together with its
SNBase. It is held in the same way while that parity slot is owned by an older
column or is still being written, while a data packet of its column is still
being written, and while its SNBase is 16 to 31 ahead of ``ptr``. Its verdict
therefore sees the ``tun_tlast`` of every packet ahead of it. Parity is dropped
and counted as parity dropped when:

* its column is already closed (its last covered SN, SNBase + 12, is behind
  ``ptr``) or complete (all four data packets valid),
* its parity slot already holds parity for the same SNBase or for a newer
  column,
* its SNBase is 32 or more ahead of ``ptr``, since parity never causes a
  resynchronisation,
* it arrives while ``ptr`` is unloaded and no data packet is loading it.

Parity that was admitted but whose column closes before its ``tun_tlast`` is
freed at ``tun_tlast`` and counted as parity dropped.

After a core reset the ingress discards every word up to and including the
first ``tun_tlast``, because that packet may have been cut by the reset. This
also drops one whole packet when the reset fell between packets. The first
well-formed data packet then loads ``ptr`` from its SN at its ``tun_tlast``.
Packets that follow it are held until then, and if it proves malformed, the
next data packet loads ``ptr`` instead. Reassembly starts at the first-header
offset of the first data packet whose offset is not 0xFFFF, as after a loss.

Recovery and emission
---------------------

A column is rebuilt when its parity slot is full and its four covered slots
hold exactly three of the four covered SNs, the fourth being neither valid nor
already emitted. Recovery XORs the three payloads into the parity slot, sets
the length to the length recovery field XOR the three lengths, and sets the
first-header offset to the low 16 bits of the TS recovery field XOR the three
offsets. The rebuilt length is in bytes, and its word count is that length
divided by 8, at most 128. The parity slot then holds the rebuilt packet. Recovery only uses the
packets of the column that the stored SNBase covers, so late parity can never
rebuild a packet of another matrix. Recovery never rebuilds an SN that the
pointer has passed or that the ingress is holding or writing.

Reassembly emits the packet at ``ptr`` once it is valid or rebuilt and then
advances ``ptr``. The data slots of a column are released when the column
closes, that is when ``ptr`` passes SNBase + 12. A parity slot is released when
its rebuilt packet has been read out, or when its column closes.

A recovery job works through the parity slot in pairs of words. A pair takes
eight cycles, one for each read: word 2j and word 2j + 1 of each of the three
received packets, whose reads alternate between the matrix banks, and then the
two parity words. Each rebuilt word is written back five cycles after its
parity read. Without contention a job of W parity words therefore issues for
8 x ceil(W / 2) cycles, which is 512 cycles for a 128-word column.

The recovery time of a column is counted in ``core_clk`` cycles from the
``tun_`` handshake of its last word, the later of its parity and its third
received packet, to the ``bb_`` handshake of word k of the rebuilt payload. It
is at most 8 x ceil(W / 2) + 67 + k cycles while no other column waits for
recovery, no loss that stays lost lies ahead of the rebuilt SN, ``bb_tready``
is high, and the packets ahead of it have left ``bb_`` within the job's issue
time. The fixed 67 cycles are made up of the stages listed below.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Stage
     - Cycles
   * - Last word to commit: port register, 8-word input buffer, header stage,
       two delay stages, write stage, commit register and the next decision
       cycle
     - 16
   * - Commit to job start: at most four column checks, one in every third
       operation slot of two cycles at the latest, the commit's decision cycle
       and the start register
     - 26
   * - Last parity read to the slot table: write-back after five cycles, done
       register and one operation slot
     - 8
   * - Slot table to descriptor: table write and the pointer decision within
       three operation slots
     - 7
   * - Descriptor to word 0 on ``bb_``: descriptor and active registers, port
       register, two-cycle read, return FIFO, the parser's held word, output
       register and handshake
     - 10

Each ``tun_`` word taken in the interval adds one cycle, because the ingress
write goes first at every memory, and each packet that ends in it adds two
cycles for its query slot. A column that waits behind the job of
another column is not bound by this figure.

Within the bound, the recovery time depends on the cycles on which the
column's packets arrive, because of the operation slots, and on W only
through ceil(W / 2). Two columns whose W give the same ceil(W / 2) therefore
have exactly the same recovery time for the same k when each follows a core
reset and the first and last words of every packet are taken on the same
cycles counted from the reset. The shorter parity packet then holds
``tun_tvalid`` low ahead of its last word for one cycle per missing word.

When ``ptr`` stands at a missing SN, reassembly waits. It skips the SN, counts
a loss, and closes the column if the SN was the column's last, as soon as one
of these holds:

* An earlier SN of the same column was not received (it was skipped, or it
  was rebuilt and has been emitted), so the column can no longer be rebuilt.
* ``TUNNEL_WAIT`` core cycles have passed since the pointer last moved. The
  wait applies also when parity is present but later SNs of the column have
  not arrived, so that a second loss cannot stop the stream. Cycles in which
  reassembly holds the pointer are not counted, that is while its last
  descriptor has not been taken or any of its descriptors is still being
  read out. ``bb_tready`` back-pressure therefore never runs the wait out.
* A resynchronisation is draining the slots.

The pointer never skips an SN that the ingress is holding or writing, or whose
header word is passed to the slot table in that same cycle, and never while
the recovery of that SN can start or is running. A packet that has been
admitted is therefore never lost by the wait. A header word that waits behind
a held packet is not seen yet, so a drain or an expired wait can skip its SN,
and the packet is then dropped as old.

The wait also runs while the front end sends nothing. A pause in the tunnel
longer than ``TUNNEL_WAIT`` lets the pointer skip SNs that have not been sent
yet, one per wait, and at once every later SN of a column whose earlier SN was
skipped. The packets that follow are then dropped as old until the sender
catches up. ``TUNNEL_WAIT`` must therefore be longer than the
longest pause of the tunnel.

Throughput
----------

Without loss the ingress takes one word every cycle for packets of 4 words or
more. The slot table decides one operation in every second cycle, and each
packet needs two of them, its query and the pointer step that emits it. The
commit at ``tun_tlast`` and the release of an emitted slot are applied in the
decision cycle beside the operation, and the column check is made only while
a parity slot is full. Back-pressure remains in these cases, which follow from
the slot rules and the bank bandwidth:

* Packets shorter than 4 words are taken at one packet every 4 cycles.
* A short packet SN + 16 that arrives before the long packet that closes its
  slot's column has been read out waits for that column.
* A loss in rows 0 to 2 of a column stops the pointer at the lost SN until the
  column's parity arrives after row 3, and the next matrix's first row is
  admitted only after the pointer has passed the column's last row. With
  128-word packets that takes more than 1,000 cycles of emission against
  528 cycles of tunnel input.
* Recovery reads the three received packets of a column, about 520 cycles for
  a 128-word column, and shares the matrix banks with the ingress and
  reassembly.

The bank bandwidth bounds the last case in any schedule. A matrix of
1,024-byte packets with its whole last row lost and parity after it arrives in
12 x 130 + 4 x 132 = 2,088 cycles. Each matrix bank then needs 768 ingress
writes, 768 reassembly reads and 768 recovery reads, 2,304 cycles. Line rate
with one loss in every column of full-length packets is therefore not
reachable with two matrix banks, and the tunnel is held for at least 216 cycles
a matrix. None of these cases drops an admitted packet. The front end must
therefore send line-rate bursts of at most one matrix and its parity, and leave
about 520 idle cycles for each column to be rebuilt before the next burst, to
avoid back-pressure.

Recovery guarantee
------------------

A lost packet is rebuilt whenever its column's parity and the other three
packets of the column arrive while the column is open and within the column
wait of the lost SN becoming the pointer's target. Column parity that
is sent straight after the last row of its matrix meets this condition, since
the next matrix's packets that reuse the column's slots are held (not dropped)
until the column closes. Parity that arrives later costs at most
the packets of its own column: the column wait expires, the loss is counted,
and the parity is then dropped as late. It never corrupts another packet and
never blocks the stream for longer than the wait. The Murphi message model
checks that no admitted packet is dropped, that every wait ends, and that a
rebuilt packet equals the lost one.

==============================================================================
Inner packets and reassembly
==============================================================================

The payloads of consecutive SNs form one byte stream of inner packets. Each
inner packet is padded with zeros to a multiple of 8 bytes, which is this
block's profile rather than part of ATSC A/324, and an inner packet may span
several tunnel packets. The inner header is IPv4 (20 bytes), UDP
(8 bytes) and RTP (12 bytes), 40 bytes or 5 words. The IPv4 total length is 40
plus the payload length, and a payload holds 0 to 8,192 bytes.

The UDP destination port selects the stream, as in ATSC A/324, section 8. Ports
30000 + p (p = 0 to 63) carry baseband packets of PLP p, which go to ``bb_``
with ``bb_tid`` = p. Port 30064 (preamble stream) is dropped and counted.
Port 30065 (timing and management) goes to the timing parser. Any other port is
dropped and counted, and so is an inner packet of any port with a zero-length
payload.
On ``bb_`` only the inner payload is sent, and ``bb_tkeep`` is all ones except
on the ``bb_tlast`` word.

Only the IPv4 total length and the UDP destination port are checked. A total
length below 40 is dropped and counted, and reassembly looks for the next
inner header at the next first-header offset.

After a lost tunnel packet the inner packet in progress is discarded and
counted, and reassembly resumes at the first-header offset of the next tunnel
packet whose offset is not 0xFFFF. A cut packet whose first payload words have
already gone out on ``bb_`` (or to the parser) cannot be withdrawn. It ends
with ``bb_tlast`` on the last word sent, with ``bb_tkeep`` all ones, so the
modulator sees a short packet,
and a cut timing packet fails the parser's length check. A cut packet that has
sent nothing yet is dropped whole.

==============================================================================
Timing packet
==============================================================================

The timing packet is the 64-byte inner payload of port 30065, in 8 words, and
its layout is this block's own profile. The front end must translate the
timing and management packet of ATSC A/324, section 8, into it. The parser
checks the packet, drops an invalid one and counts it. A packet is invalid when
its length is not 8 words, nanoseconds are 10^9 or more, the TxID seed is 0, or
the number of subframes is above 4. It is also invalid when a segment in use
(the preamble and subframes below the number of subframes) has FFT size code 3,
a guard interval of 0 or above 4,864, guard plus excess above 6,144 (checked
in every frame), or no symbols. Reserved bits are not checked. The bit layout
is given in the interface specification.

A valid packet gives the frame record: emission time (seconds and
nanoseconds), this transmitter's offset in units of 100 ns (signed, as the
transmitter time offset of ATSC A/324), the frame number, the TxID seed and
level, the number of subframes (0 to 4), the time-aligned flag, the cyclic
shift of each bootstrap symbol, and for the preamble and each subframe the FFT
size, guard interval G, excess samples E and symbol count.

Only one record can be pending in the scheduler. A timing packet that arrives
while a record is pending is held in the parser, and the parser stalls its
input, until the pending record starts. Baseband packets go on meanwhile, but
a further timing packet holds reassembly and, once the slots fill,
``tun_tready``, so the front end must not send a frame's timing packet before
the start of the previous frame's bootstrap.

==============================================================================
Scheduling
==============================================================================

The scheduler owns the sample grid. ``sample_tick`` is a one-cycle pulse every
15 cycles with ``sample_count`` (0 to 6,911,999) and the current second. If
``tod_pps`` is high at the clock edge that ends cycle c0, the tick with
``sample_count`` = 0 is in cycle c0 + 2, and ``duc_valid`` for sample n of that
second is high in cycle c0 + 4 + 15n. ``tod_seconds`` gives the number of the
second that begins at the pulse. Ticks run from reset, before the first pulse,
and the first tick after a reset carries sample 0 of second 0.
Without a pulse the count wraps after 6,911,999 and the second increments. A
pulse always restarts the grid, so a second may be short.

The target time is the emission time plus the offset times 100 ns, with carry
or borrow across seconds. The target sample within second S is

   s = floor(t_ns x 864 / 125,000)

which is exact at 6,912,000 samples a second. A sequential divider computes it,
since the timing packet arrives long before its frame. ``boot_start`` is raised
on the tick numbered s - BOOT_LEAD, borrowing 6,912,000 samples from second
S - 1 when s is smaller than BOOT_LEAD. The record is armed about 48 cycles
after the scheduler takes it. A record whose start tick has been reached or
passed while it is armed, including one whose tick a pulse on ``tod_pps``
skips, is discarded and counted late. At
``boot_start`` the record is handed to the bootstrap and the emitter and is
held until the next start. A ``boot_start`` that comes while a bootstrap is
still being produced clears the bootstrap path and starts the new record at
once, so its bootstrap keeps the exact lead. The Output section of the
interface specification gives what the cut frame sends in the meantime.

BOOT_LEAD is the resampler delay m plus the fixed pipeline latency of the
bootstrap path, 4 ticks (``BOOT_PIPELINE_TICKS`` in ``tfe_pkg``). The
`Resampler`_ section gives m for each accepted ``TAPS_PER_PHASE``.

Bootstrap sample b (0 to 13,823) goes out as sample s + b. The first preamble
sample goes out as sample s + 13,824, with no gap.

==============================================================================
Bootstrap
==============================================================================

Base symbols and shift
----------------------

Each base symbol k (0 to 3) is 2,048 complex samples at 6.144 Msps, held in
boot k. Word w holds sample 2w in bits 31:0 and sample 2w + 1 in bits 63:32,
with I in the low 16 bits and Q in the high 16 bits of a sample, both signed.
The front end loads the base symbols over the ring, with the phase inversion of
the last symbol already applied. The symbol with its cyclic shift is

   A_k[n] = base_k[(n + shift_k) mod 2048],  n = 0 to 2047

where shift_k is the absolute shift from the timing packet. The front end
computes it from the signaling bits as ATSC A/321, section 5.3, describes.

Segment windows
---------------

The time-domain structure follows ATSC A/321, section 5.4. C is A[1528..2047]
(520 samples) in every symbol. Symbol 0 is C A B, with B = A[1544..2047].
Symbols 1 to 3 are B C A, with B = A[1528..2031]. Each symbol is 3,072 samples,
and the four symbols make 12,288 input samples x[j].

Segment B is shifted by one subcarrier: up in symbol 0 and down in symbols 1 to
3. The phase is referenced to the sample's position in the symbol, as in the
standard. As an 11-bit phase index p for a B sample taken from A[n]:

=========== =========== ================ =====================================
Symbol      B window    Rotation         Phase index p
=========== =========== ================ =====================================
0           1544..2047  positive         (n + 1024) mod 2048
1 to 3      1528..2031  negative         n
=========== =========== ================ =====================================

With c = cos(2 pi p / 2048) and s = sin(2 pi p / 2048), the positive rotation is
I' = I c - Q s and Q' = I s + Q c, and the negative rotation is I' = I c + Q s
and Q' = Q c - I s. Products are exact, and each sum is rounded as
(sum + 8192) >> 14 (arithmetic shift) and saturated to 16 bits.

Sine and cosine
---------------

``tfe_sincos`` gives sine and cosine as 16-bit signed values with 1.0 = 16384.
They come from a piecewise quadratic with a truncated multiplier and a
truncated squarer, sized to one combined error budget and faithfully rounded
to 16 bits, following "Design Optimization of Hardware Function Evaluation
Units with Truncated Multipliers and Squarers", chapters 3 and 4. The
truncation and its error correction follow "Design of Low-Error Fixed-Width
Multiplier for Convolution Computations" and "A New Truncation Algorithm of Low
Hardware Cost Multiplier". The values are exactly those of the reference model
(``model/sincos.py``), which the bench compares bit for bit.

==============================================================================
Resampler
==============================================================================

The resampler converts 6.144 Msps to 6.912 Msps by 9/8 with a polyphase FIR of
9 phases and T = ``TAPS_PER_PHASE`` taps each. The coefficients h[k],
k = 0 to 9T - 1, are 16-bit signed with a scale of 2^14. They come from an odd
prototype of 16m + 1 taps, m = floor((9T - 1) / 16), zero-padded to 9T. The
coefficient package is generated from the reference model
(``model/filter_design.py``) and committed with its generator.

For output n, with p = 8n mod 9 and j0 = floor(8n / 9), I and Q are computed
separately as

   acc = sum over i = 0 to T - 1 of h[p + 9i] x[j0 - i]

   y[n] = sat16((acc + 8192) >> 14)

with x[j] = 0 outside j = 0 to 12,287. Bootstrap sample b is y[m + b], for b = 0
to 13,823.

A symmetric prototype of 16m + 1 taps delays by 8m samples at 55.296 Msps,
which is exactly m output samples, so the bootstrap stays on the output grid.
The scheduler starts the sequencer m ticks, plus the fixed pipeline latency,
ahead of the scheduled sample. The delay and the lead at each accepted value
are listed below.

======================== ===== ===== ===== ===== ===== ===== ===== =====
``TAPS_PER_PHASE``       12    13-14 15-16 17    18-19 20-21 22-23 24
======================== ===== ===== ===== ===== ===== ===== ===== =====
Prototype taps (16m + 1) 97    113   129   145   161   177   193   209
Delay m (output samples) 6     7     8     9     10    11    12    13
BOOT_LEAD (ticks)        10    11    12    13    14    15    16    17
======================== ===== ===== ===== ===== ===== ===== ===== =====

The sequencer reads the base symbols on demand from the resampler through a
small prefetch FIFO. The average need is 4 words per 135 cycles, and the FIFO
must never run empty during a bootstrap.

==============================================================================
Emitter
==============================================================================

Frame layout
------------

After the bootstrap the frame holds the preamble segment and then subframes 0
to 3, as ATSC A/322, section 7.2, describes. Each segment has its own FFT size
N = 8192 << (FFT code) and guard interval, and every symbol of a segment has the
guard length

   Gs = G + E   (time-aligned frame)
   Gs = G       (otherwise)

Adding the excess samples to each symbol's guard interval is how this block
builds a time-aligned frame (ATSC A/322, section 9.2, frame length mode). The
front end must choose E per segment so that the frame has the signaled length.
The guard intervals of ATSC A/322, section 8, are up to 4,864 samples, and guard
plus excess is limited to 6,144, the size of the guard store.

Guard replay
------------

The modulator delivers each symbol rotated, as N samples: the last Gs samples
first, then samples 0 to N - Gs - 1. ``ifft_first`` marks the first sample of a
frame's first symbol, and ``ifft_frame`` carries the frame number with it. The
emitter passes the first Gs samples through as the guard interval and stores
them in guard0 to guard2. It then passes the next N - Gs samples and finally
replays the stored Gs samples, so every symbol has N + Gs output samples. A
passed sample reaches ``duc_`` at most 4 cycles after its ``ifft_`` handshake.
Replayed samples keep the 15-cycle schedule.

``ifft_ready`` is high for one cycle in each output slot that needs a passed
sample, the cycle before the slot's sample tick, and the sample is on ``duc_``
3 cycles after the handshake. If ``ifft_valid`` is low in that cycle, a zero
sample is sent and an underflow is counted.

Frame identity
--------------

The emitter compares ``ifft_frame`` at each ``ifft_first`` with the frame number
of the scheduled record, as d = (``ifft_frame`` - frame number) mod 256.

* A frame with d = 0 is emitted after its bootstrap.
* An older frame (d of 128 or more) is taken and discarded, and each discarded
  ``ifft_first`` is counted. Samples without ``ifft_first`` are also discarded
  whenever no frame is using the port. Discards run at up to 4 samples per
  sample period, so the modulator can catch up.
* A newer frame (d from 1 to 127) is held with ``ifft_ready`` low until its own
  record is scheduled.
* After a frame ends, the next frame number is expected until the next
  ``boot_start`` names another. Nothing is discarded before the first
  ``boot_start`` after a reset.
* A frame whose bootstrap is still running when a newer ``boot_start`` names
  another keeps its ``ifft_first`` held for its preamble until it is cut.

A frame is missed when the first preamble slot does not find the ``ifft_first``
of that frame (another frame's first sample, or a sample from the middle of a
symbol). A missed frame keeps its schedule with zero samples and ``duc_frame``
high up to its last sample, the TxID overlay included, and counts one
underflow. Its own symbols are discarded from then on. An ``ifft_first`` in the
middle of a frame is held, and its slot is sent as zero and counted as an
underflow.

A lost timing packet therefore costs its own frame. When the modulator's
samples of that frame cannot all be discarded during the next frame's bootstrap
and lead (frames longer than about 8 ms), the next frame is missed too, and the
frame after it is aligned again.

Output
------

``duc_frame`` rises with bootstrap sample 0 and stays 1 to the last sample of
the frame. A frame that is still running at the next frame's bootstrap sample 0
is cut there, and it takes no sample and counts no underflow in that slot.
Outside a frame ``duc_i`` and ``duc_q`` are zero and
``duc_frame`` is 0. ``duc_valid`` strobes every 15 cycles at all times outside
a core reset.

==============================================================================
TxID
==============================================================================

The TxID overlay is added to the N + Gs emitted samples of the first preamble
symbol. Chip c[i] goes with emitted sample i, guard samples first and replayed
guard samples included. The chips come from a Gold sequence of period 8,191,
which repeats over a longer symbol. It is built from two 13-stage shift
registers that form a preferred pair (their periodic cross-correlation takes
only the values -1, 127 and -129):

   u[n + 13] = u[n] + u[n + 1] + u[n + 3] + u[n + 4]

   v[n + 13] = v[n] + v[n + 4] + v[n + 5] + v[n + 7] + v[n + 9] + v[n + 10]

with addition modulo 2, that is x^13 + x^4 + x^3 + x + 1 and
x^13 + x^10 + x^9 + x^7 + x^5 + x^4 + 1. The first register starts with
u[0..11] = 0 and u[12] = 1, the second with v[k] equal to bit k of the 13-bit
TxID seed, and c[i] = u[i] + v[i]. Chip 0 adds +a to I and chip 1 adds -a,
saturating to 16 bits, where a = round(2,048 x 10^(-3(L - 1)/20)) at level L
of 1 to 15 (1,450 at level 2, 1,026 at level 3, 16 at level 15), and level 0
turns the overlay off. Q is unchanged. The guard store holds samples
without the overlay, so replayed samples get their own chips.

The sequence, its seed use and the amplitude table are this block's own
profile and are not taken from the transmitter identification of ATSC A/322.
The front end must choose seeds and levels for this profile.

==============================================================================
Clocks, resets and crossings
==============================================================================

Clocks
------

``core_clk`` runs every unit but the ring side of the ring node. ``ring_clk``
runs only the ring side. There is no other clock. ``tod_`` is synchronous to
``core_clk``.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchroniser (``u_core_reset``, ``u_ring_reset``) in its own domain. No port
accepts or offers a transfer while the logic behind it is in reset.

A core reset alone returns every core unit to idle with all slots free and the
registers at their reset values. It holds ``tun_tready``, ``ifft_ready``,
``bb_tvalid`` and ``duc_valid`` low. The ring keeps forwarding traffic, and an
access to this node gets an error response. After the release, the sample grid
restarts at count 0, ingress rejoins the stream as `Admission`_ describes, and
the base symbols in boot0 to boot3 are kept, since no reset clears a memory.

A ring reset alone clears the ring side, holds ``ring_out_valid`` low and
ignores ``ring_in_valid``. The core keeps emitting with its registers
unchanged.

Register crossing
-----------------

A register access crosses from ``ring_clk`` to ``core_clk`` by a four-phase
handshake. The ring side holds write, address and write data stable and raises
a request through ``tfe_sync``. The core side answers with an error flag and
read data, held, and an acknowledge through ``tfe_sync`` back. Only the request
and acknowledge flip-flops are reset, never the held address and data, so an
access in flight completes or is dropped whole.

The core side accepts a request only after it has seen the request low since
its reset, and the ring side issues none until the synchronised acknowledge is
low. A core-in-reset flag is synchronised into ``ring_clk`` and makes the ring
side answer with an error. After a core reset the flag stays set until the core
has seen the synchronised request low, so a short core reset in the middle of
an access cannot leave the handshake waiting.

The crossings are listed below.

================== ================ ================ ===========================
Signal             From             To               Method
================== ================ ================ ===========================
request            ``ring_clk``     ``core_clk``     ``tfe_sync``, 4-phase
held request       ``ring_clk``     ``core_clk``     write, address and write
                                                     data (81 bits), stable
                                                     while the request is high
acknowledge        ``core_clk``     ``ring_clk``     ``tfe_sync``, 4-phase
held response      ``core_clk``     ``ring_clk``     error and read data
                                                     (65 bits), stable while
                                                     the acknowledge is high
core in reset      ``core_clk``     ``ring_clk``     ``tfe_sync``
================== ================ ================ ===========================

==============================================================================
Timing plan
==============================================================================

The SDC has one file per mode (``func``, ``shift``), arranged by clock and
interface. Setup uncertainty is 0.29 ns on ``core_clk`` and 1.0 ns on
``ring_clk``, hold uncertainty 50 ps, with 5% OCV. The inside share of each
path is derived below as (period - outside - uncertainty) x 0.95.

======================= ============ =========================================
Path                    Outside      Inside, before setup
======================= ============ =========================================
``tun_`` in and out     4.3 ns       4.80 ns
``tod_`` in             3.9 ns       5.18 ns
``bb_`` in and out      3.9 ns       5.18 ns
``ifft_`` in and out    4.8 ns       4.33 ns
``duc_`` out            5.3 ns       3.85 ns
``ring_`` in and out    16 ns        21.85 ns
``scan_`` in and out    20% of the   tester timing
                        period
SRAM read to register   7.35 ns      1.64 ns (9.645 - 0.29 - 7.72), less skew
                        x 1.05
======================= ============ =========================================

Two groups of paths cross the clock domains through held registers: the
held request (81 bits, ``ring_clk`` to ``core_clk``) and the held response
(65 bits, ``core_clk`` to ``ring_clk``). Both SDCs bound every path between
the clocks, each way, by one ``core_clk`` period with
``-ignore_clock_latency``, as the Timing exceptions section of the
integration notes lists. That is enough, because the handshake samples the
held words only after two synchroniser stages.

Long arithmetic (64-bit adds, 16-bit multiplies, the sample-number
conversion) is pipelined in the RTL. About 25 levels of simple gates (6.5 ns)
fit between registers at the slow corner (1.08 V, 125 C). The ``ifft_`` to
``duc_`` path takes the input register, the overlay adder and the output
register, with one cycle spare of its 4. Placed timing at the slow corner, with
scan flip-flops, clock gates, OCV and uncertainty, must be within 5% of the
period before the flow goes on to the clock tree.

==============================================================================
Floorplan and clocking
==============================================================================

Outline
-------

The outline is frozen at a die of 3,354.24 x 2,245.32 um and a core of
3,334.08 x 2,222.64 um, as built in run signoff-5. The floorplan stage takes
both as fixed corners (``DIE_AREA`` and ``CORE_AREA`` of the floorplan
settings), listed below. The sign-off limits hold the die area between
7,531,000 and 7,531,700 um2.

======== ==================================== ======================= ==========
Area     Corners (um)                         Size (um)               um2
======== ==================================== ======================= ==========
Die      (0, 0) to (3354.24, 2245.32)         3,354.24 x 2,245.32     7,531,342
Core     (10.08, 11.34) to (3344.16, 2233.98) 3,334.08 x 2,222.64     7,410,460
======== ==================================== ======================= ==========

The outline was chosen at RTL freeze from the cell area that run place-1
measured. Scan flip-flops replace plain ones before the grid is built, so
their extra area is counted exactly, and 15% is added for the clock tree and
repair. The core is a 3:2 rectangle at 52% utilisation, counted as these
cells plus the SRAMs over the core area. Its height is rounded to whole rows
of 3.78 um and its width to whole sites of 0.48 um, and a margin of 10.08 um
on the east and west sides and 11.34 um on the north and south sides gives
the die. The macro sizes come from the kit's LEF. The derivation is shown
below.

============================================== ===============================
Quantity                                       Value
============================================== ===============================
RM_IHPSG13_1P_1024x64_c2_bm_bist               784.48 x 336.46 um, 263,946 um2
RM_IHPSG13_1P_512x64_c2_bm_bist                784.48 x 191.34 um, 150,102 um2
SRAMs, 9 + 1                                   2,525,618 um2
Cells as synthesised, run place-1              999,689 um2, 10,805 flip-flops
Scan flip-flops over plain ones, run place-1   156,837 um2
Cells planned, (999,689 + 156,837) x 1.15      1,330,005 um2
Core target, (1,330,005 + 2,525,618) / 0.52    7,414,659 um2
Height, sqrt(7,414,659 / 1.5) = 2,223.31 um    588 rows, 2,222.64 um
Width, 1.5 x 2,222.64 = 3,333.96 um            6,946 sites, 3,334.08 um
Planned utilisation, 3,855,623 / 7,410,460     52.03%
============================================== ===============================

The outline no longer follows the synthesised area. The floorplan stage stops
when the core is off the site and row grid or outside the die. It still
reports the planned utilisation of the netlist that it is given, the cells
with scan and the growth allowance plus the SRAMs over the fixed core, which
was 51.98% in run signoff-5. The floorplan check requires this figure within
one point of 52%.

Macro placement
---------------

Macros are placed R0 or MX only, since all their pins are on Metal2 along one
long edge, and that edge faces the logic that uses it. They sit in four rows,
flush with the core edges, with at least 60 um between neighbours. The rows are
listed below.

=================== ============= ============================================
Row                 Orientation   Macros, west to east
=================== ============= ============================================
North, top edge     R0, pins down matrix0, matrix1, gap for the ``bb_`` and
                                  ``ifft_`` pins, guard0
Upper middle        MX, pins up   parity, open corridor, guard2, guard1
Lower middle        R0, pins down open, boot3 at the east end
South, bottom edge  MX, pins up   open southwest corner (clock, resets, ring,
                                  scan), boot0, boot1, boot2
=================== ============= ============================================

The two middle rows stand back to back, so their pins face the bands above and
below them.

The positions follow from the core corners (10.08, 11.34) and
(3,344.16, 2,233.98), the SRAM width w = 784.48 um, the heights h = 336.46 um
and 191.34 um (parity), a spacing s of 60 um and a north band of 360 um. The
north row has its lower edge at y = 2,233.98 - h = 1,897.52 um. The upper
middle row has its top edge one north band lower, at 1,537.52 um, and the
lower middle row its lower edge at 1,537.52 - 2h - s = 804.60 um. The south
row stands on the core edge. Counted from the east core edge, the columns
start at x = 3,344.16 - w = 2,559.68 um, 3,344.16 - 2w - s = 1,715.20 um and
3,344.16 - 3w - 2s = 870.72 um. The lower left corners are listed below.

=========== =============== ============ =====================
Instance    Row             Orientation  Lower left (um)
=========== =============== ============ =====================
matrix0     north           R0           (10.08, 1,897.52)
matrix1     north           R0           (854.56, 1,897.52)
guard0      north           R0           (2,559.68, 1,897.52)
parity      upper middle    MX           (10.08, 1,346.18)
guard2      upper middle    MX           (1,715.20, 1,201.06)
guard1      upper middle    MX           (2,559.68, 1,201.06)
boot3       lower middle    R0           (2,559.68, 804.60)
boot0       south           MX           (870.72, 11.34)
boot1       south           MX           (1,715.20, 11.34)
boot2       south           MX           (2,559.68, 11.34)
=========== =============== ============ =====================

The main sizes follow from the core width of 3,334.08 um and height of
2,222.64 um, as listed below.

========================================== ============================ ========
Size                                       Rule                         um
========================================== ============================ ========
North pin gap, matrix1 to guard0           3,334.08 - 3w - s            920.64
Open corridor, parity to guard2            3,334.08 - 3w - s            920.64
Southwest corner, core edge to boot0       3,334.08 - 3w - 2s           860.64
North band, north row to upper middle row  fixed                        360.00
South band, south row to lower middle row  2,222.64 - 4h - s - 360      456.80
========================================== ============================ ========

The floorplan stage stops when the south band is below 100 um or when the
pin gap or the southwest corner closes. Pins keep 10 um from the SRAMs, in
the spans below.

====================================== ======== ===============================
Pins                                   Edge     Span (um)
====================================== ======== ===============================
``tun_``                               west     y 1,547.52 to 1,887.52
``tod_``                               west     y 814.60 to 1,336.18
``bb_``                                north    x 1,649.04 to 2,099.36
``ifft_``                              north    x 2,099.36 to 2,549.68
``duc_``                               east     y 1,547.52 to 1,887.52
``core_clk``                           south    x 10.08 to 30.08
``ring_``, ``scan_``, ``core_rst_n``   south    x 40.08 to 860.72
====================================== ======== ===============================

The north band holds ingress, recovery and reassembly in its west half and
the emitter in its east half, next to the ``ifft_`` pins and the ``duc_``
pins at the east end. The south band holds the bootstrap sequencer, rotator
and resampler, with the ring node at its west end. The west-centre region,
below the parity SRAM, holds the timing parser, scheduler and register file
next to the ``tod_`` pins. The bootstrap output reaches the emitter through
the corridor or the channel between guard2 and guard1.

Placement density is held to 0.6 everywhere. The core leaves 4.885 mm2
outside the SRAMs. In run signoff-5 the routed cells took 1.300 mm2 of it, an
average density of 0.27, and 1.443 mm2 (0.30) after the ECO. A bin at 0.6
can still absorb an average cell growth of 67% from the kit update.

Power grid
----------

The grid has Metal1 rails, Metal5 straps, which also cross the SRAMs' Metal4
supply pins, and TopMetal1 straps, which are the block's supply pins. TopMetal2
is left to the chip. Signals route on Metal1 to Metal5. Static IR drop is
judged with sources where the chip's TopMetal2 straps cross the TopMetal1 pins,
at the pitch given in the integration notes, against 3% per rail.

Clock tree
----------

``core_clk`` enters at the southwest corner. A buffered trunk runs to the
middle of the west-centre region and splits there into balanced branches for
the north band, the south band and the west-centre region, each with a
horizontal spine. Trunk and branches are routed on Metal4 and Metal5 (Metal5
over the macros, on tracks kept clear of the straps) at double width and
spacing, with sg13g2_buf_16 repeaters about 1 mm apart. The tree builder works
only below the branch taps, with at most 8 loads per buffer. The budget is
given below.

=================================== ========== ===============================
Item                                Budget     Note
=================================== ========== ===============================
Trunk                               0.9 ns     corner to the split
Branches and leaves                 1.6 ns     three fanout-8 leaf levels
Reserve                             0.5 ns     covers 12% more wire
                                               capacitance after the kit
                                               update (at most 0.30 ns even if
                                               all 2.5 ns scaled)
Insertion delay cap                 3.0 ns
Skew, every sink including macros   0.6 ns
SRAM clock lead                     about      helps the read path and the
                                    0.2 ns     SRAM input hold
=================================== ========== ===============================

The tree is balanced once more on the routed and extracted design. Vertical
clock wires can't cross an SRAM strip, so a tree net whose loads lie on both
sides of one is routed round it and arrives up to 0.5 ns later than the tree
builder's estimate (run signoff-2). The repair stage therefore pads the early
subtrees with sg13g2_buf_2 delay buffers until every register clock pin is
within 0.42 ns of the latest sink and every SRAM clock pin lies 0.3 to 0.5 ns
before it. A register clock pin that the tree builder hung straight on a
long level net reads more than the 150 ps slew limit where that net is routed
round an SRAM. Such a pin is moved to the nearest leaf buffer of the same net
that has room for it within 150 um, so it arrives with that leaf's
registers, and only a pin with no such leaf gets a buffer of its own. Hold at
the SRAM inputs is repaired with 0.15 ns more uncertainty than the SDC's,
since each repair round routes the SRAM nets again.

Each repair round extracts the routed design, repairs setup to +0.2 ns and
hold to +0.1 ns, sizes up the driver of every net still over a slew or
capacitance limit (an SRAM input pin's included), and routes the changed nets
again. A driver over its limit that has no larger drive, such as a hold delay
cell at the end of a long wire, gets a sg13g2_buf_4 halfway to its loads. The
reroute takes some of that margin back, so the frozen level runs four rounds,
the last without tree edits, and the kit update's ECO two, which also pad
capture clocks for setup (late kit ECO, section "Useful skew"), against the
flow's targets of +0.10 ns setup and +0.05 ns hold at sign-off.

Clock gates
-----------

Registers that keep their value on most core_clk edges of the workload are
clocked through ``tfe_clock_gate`` (sg13g2_slgcp_1, a latch open while the
clock is low and an AND), with the enable that the RTL already has for
the group and ``scan_en`` as test enable. A group is worth a gate when its
flip-flops drew at least 0.5 mW on the workload in release 1.0 and it held
its value on at least 98.5% of the core_clk edges (run power-grp).
No smaller group is gated, and neither is a register on a port path or an
SRAM read register. The gates are listed below with the flops that
synthesis puts behind them and the register power that their groups drew in
release 1.0, which is the most that the gate saves in the registers.

============================ ================================ ===== ================================ ======
Gate                         Registers                        Flops Enable                           mW
============================ ================================ ===== ================================ ======
u_tunnel.u_ingress.          fifo_data, fifo_keep, fifo_last  584   ``in_valid`` (a word was taken)  2.31
u_fifo_gate
u_tunnel.u_reassembly.       return_data, return_header,      528   ``tag_valid[2]`` (read data      2.09
u_return_gate                return_lost                            returns)
u_tunnel.u_recovery.         result                           256   ``result_push`` (last word of    1.14
u_result_gate                                                       a column pair)
u_tunnel.u_recovery.         accumulator                      128   ``return_valid``                 0.57
u_accumulator_gate
u_tunnel.u_slots.            data_sn, data_offset,            640   ``data_update`` (a slot is set   2.49
u_data_gate                  data_words                             or committed)
u_tunnel.u_reassembly.       entry (``bb_`` stream FIFO)      316   ``write``                        1.28
u_bb_out.u_entry_gate
u_tunnel.u_reassembly.       entry (timing stream FIFO)       252   ``write``                        1.13
u_timing_out.u_entry_gate
u_parser.u_frame_gate        frame                            341   ``accepted`` (a timing word)     1.47
u_scheduler.u_step_gate      pending and the conversion       598   ``step_enable`` (a frame taken,  2.54
                             steps                                  or a step state)
u_scheduler.u_start_gate     start_record                     263   ``start_next``                   1.13
u_regs.u_count_gate          counter (13 event counters)      208   ``count_enable`` (any event      0.92
                                                                    pulse)
u_bootstrap.u_clock_gate     sequencer, rotator, resampler    2,007 ``running``                      gated
============================ ================================ ===== ================================ ======

The eleven new gates hold 4,114 flip-flops, whose groups drew 17.1 mW of
register power in release 1.0. Each always block behind a gate
keeps its own enable, so the function does not depend on the gate, and a
gate's enable never comes from a register behind it. Every enable is a
register or one level of logic on registers that reset to 0, so after a
core reset every gate is closed and the asynchronous resets act without a
clock. ``step_enable`` is ``taken`` or a state other than IDLE, DIVIDE and
ARMED, so the step gate stays closed while a start waits in ARMED.

A gate's clock pin is about 1 ns earlier than its registers', so its enable
must meet setup at that pin. The worst enable, the slot gate's, had 5.96 ns
of slack on the synthesised netlist with ideal clocks.

The tree builder would hang each gate on a leaf and build a full subtree
under it, about 1 ns late. Instead, each gate is cloned at its leaf
buffers: a clone and one sg13g2_buf_16 under it drive up to eight leaf
buffers, nearest together, so no gate drives a register clock pin. The
clones of all gates have a distribution of their own from the split net:
groups of up to eight clones under one buffer at their centroid, and up to
eight group buffers under a root buffer placed three quarters of the way
from the split point to its groups. Delay buffers are placed ahead of each
group buffer and then ahead of each clone until the mean latency of the
clone's own registers is within 0.05 ns of the free registers' mean. The
bootstrap gate, whose subtree is deep enough, is clocked from the split net
whole, as in release 1.0. Port registers are not gated, so port skew
depends only on the free tree. The budget of every gated branch is
therefore the free registers' own: insertion delay at most 3.0 ns at the
latest sink, with the reserve of the clock tree budget above for the kit
update, and skew at most 0.6 ns over every sink.

SRAM input hold
---------------

At the expected slews the slow Liberty of the macros gives ``A_DIN`` a hold
time of up to 1.03 ns (0.40 ns at the fast corner) and ``A_ADDR`` 0.85 to
0.92 ns (0.34 ns). A launching
flip-flop with a 0.38 ns clock-to-output and a 0.2 ns clock lead falls about
0.5 ns short at the slow corner. One sg13g2_dlygate4sd3_1 is placed on each
SRAM input. Its Liberty delay at light load is about 0.6 ns slow and 0.3 ns
fast, which leaves a positive slack of about 0.1 ns at both corners (estimate,
to be measured on the routed design). The inputs that need the cell are
counted below. The byte mask is tied and needs none.

======================== ======== ===========================================
Macro                    Count    Inputs per macro
======================== ======== ===========================================
1024x64                  9        64 data, 10 address, 3 enables = 77
512x64                   1        64 data, 9 address, 3 enables = 76
Delay cells                       769, about 0.013 mm2
======================== ======== ===========================================

Hold repair uses only sg13g2_dlygate4sd3_1 and buffers from the first placement
on, since the kit update keeps no smaller delay cell.

==============================================================================
Scan and test
==============================================================================

Mux-D scan flip-flops are swapped in before the grid is built and are stitched
by location after global placement. Chains stay within one clock domain and
hold at most 800 flip-flops each. The first synthesis counted about 10,600
flip-flops, so there are 16 core chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, about 660 flip-flops each, and one ring chain on
``scan_in[16]`` and ``scan_out[16]``. The RTL ties
``scan_out`` low, and the flow connects it. No chain ends on the first stage of
a synchroniser. Every clock gate, clones included, is forced on by
``scan_en``.

``scan_mode`` is static through a test and bypasses the reset synchronisers,
so the flip-flops take their resets from the pins and shifting never resets the
core. In ``func`` both are 0 by case analysis. In ``shift`` ``scan_mode`` is 1
by case analysis and ``scan_en`` is timed at the shift clock with the scan
port budget (20% of the period), against ``core_clk`` and, with a second
input delay, against ``ring_clk``, so that its paths to every scan enable and
gate test enable get setup and hold checks in both domains. The flow's own
session times ``scan_en`` over four core_clk periods, the most that stays
inside the shift mode's budget (4 x 9.645 - 1.929 = 36.65 ns against
50 - 10 = 40 ns), with its hold check left at the launch edge. A scan shift simulation flushes every chain, and a
four-state Icarus run shows that no control output is unknown after reset.
The flush also shows that each clock gate passes the clock while ``scan_en``
is high: its flops sit on chains, and a netlist in which the gate's test
enable is inverted must fail the flush on exactly the chains that hold them.
In the RTL ``scan_en`` reaches only the clock gates' test enables, and every
register behind a gate also has a functional enable, so the testbench,
which works at the ports, cannot see a test enable.

==============================================================================
Verification
==============================================================================

A Python reference model (``model/tfe_model.py``) gives the expected baseband
packets, bootstrap samples and emitter output. The self-checking testbench is
written from this specification by someone other than the RTL's author and
compares against the model. The slot protocol is model-checked in Murphi, and
the rules found there are part of the `Tunnel`_ section.

Murphi models
-------------

Two models cover the tunnel, and both check slot ownership, recovered data,
emission order and deadlock. The message model covers data and parity arrival
in any order within the window, loss, duplicates, malformed data packets, late
parity from a closed column, packets 16 to 31 ahead, resynchronisation,
recovery and emission, at 2 by 2 packets and 4 slots. The pipeline model
covers the ingress pipeline, which decides a header against the slot state
while the packet ahead of it may still be filling its slot, and commits at a
good or malformed ``tun_tlast``, against recovery and reassembly changing the
same entries in between, one rule per decision cycle of the slot table. The models, their scaling and their results are described in
the Climate-TFE tunnel protocol models document.

Model checks
------------

The model checks the bootstrap alignment at every accepted ``TAPS_PER_PHASE``
from 12 to 24: the prototype length, the delay m, and that bootstrap sample 0
falls on the scheduled sample.

Bench runs
----------

The bench runs are listed below. Each is a plusarg ``+test=NAME`` of the top
testbench.

============== ===============================================================
Run            Content and checks
============== ===============================================================
workload       line-rate bursts with losses, a full bootstrap and the first
               preamble symbols. Prints ``FIGURE sample_interval_cycles``
               (mean interval between ``duc_valid`` strobes, goal 15) and
               ``FIGURE ingress_words_per_cycle`` (words taken per cycle of
               ``tun_tvalid``, goal at least 1.0), which also give the
               activity for power
recovery       a full 4 by 4 matrix at line rate with a loss in every column
               and parity at the latest guaranteed point, late parity from a
               closed column, two losses in a column, and two pairs of
               columns after core resets whose W share ceil(W / 2) and
               must give the same recovery time
reorder        packets reordered within the window, packets 16 to 31 ahead,
               duplicates, old packets, an outage of 32 or more that
               resynchronises
mixed          line-rate bursts of mixed packet lengths with no drop,
               ``bb_tready`` back-pressure
guard          the largest guard interval, a time-aligned frame with excess
               samples, and preamble and subframe guard intervals that
               differ
schedule       a second boundary, negative offsets, a late record, a lost
               timing packet followed by older and newer ``ifft_frame``
               values
core_reset     a core reset in mid-traffic, a ring access cut by a core reset,
               an access in the first cycle after the reset, rejoining the
               stream
ring_reset     a ring reset in mid-traffic, a ring access cut by a ring
               reset, an access in the first cycle after the reset
registers      every register, error responses, counter saturation, base
               symbol loads and a load during a bootstrap
admission      malformed data packets as the first after a core reset, 32 or
               more ahead of the pointer, and with the SN of an emitted or a
               held packet, and column parity straight behind its matrix's
               last packet, with and without a loss in another column
stream         lossless in-order streams of 4 to 12-word packets, each taken
               at one word per cycle of ``tun_tvalid``, and a rebuilt packet
               held on ``bb_`` for 13,197 cycles while the next matrix's loss
               waits for its parity, with ``TUNNEL_WAIT`` at 4,399
cut            frames cut inside a bootstrap, at the first preamble sample
               and in the second symbol by the next frame's bootstrap, with
               every bootstrap compared and the cut frame's underflows counted
============== ===============================================================

The workload places its losses in the last row of a matrix, with the parity
straight after it, and sends each matrix with its parity as one line-rate
burst. Because of the bank bound in `Throughput`_, each burst is followed by
2,500 idle cycles, in which recovery of up to four columns completes. The
ingress figure counts words per cycle of ``tun_tvalid``, so it measures the
rate within the bursts. Back-to-back matrices with losses are covered by the
recovery run, which checks that the back-pressure drops nothing.

In every run that emits a frame, the bench asserts that the first bootstrap
sample lands on the scheduled sample, that a bootstrap has exactly 13,824 samples, that the
prefetch FIFO never runs empty during a bootstrap, that the preamble follows
with no gap or overlap, and that a passed sample reaches ``duc_`` at most 4
cycles after its ``ifft_`` handshake, replayed guard samples keeping the
15-cycle schedule.

==============================================================================
Kit update by ECO
==============================================================================

The late kit is derived by script from the installed one into ``build/``. It
bans the lowest drive of every function that has a higher one, every delay
cell but sg13g2_dlygate4sd3_1, and sg13g2_a221oi_1. It raises wire capacitance
by 12% on every routing layer, in both the router's layer RC and the
extraction rules.

The ECO is a scripted stage on the frozen routed database. It swaps each banned
instance for the next allowed drive in place, remaps sg13g2_a221oi_1 (which has
no other drive) to sg13g2_a22oi_1 feeding sg13g2_nor2b_2, legalizes,
re-extracts, repairs with allowed cells and routes incrementally. Outline,
macros and pins stay. The remapped instances are the only logic change, listed
with their reason in the ECO's frozen table and proved by equivalence. The ECO
must end with zero banned instances and meet every target of this
specification under the new RC. The density limit of 0.6 and hold repair with
sg13g2_dlygate4sd3_1 alone in the frozen design are what leave room for it.
