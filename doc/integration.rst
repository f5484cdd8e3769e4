##############################################################################
Climate-TFE integration notes
##############################################################################

.. sectnum::
   :suffix: .

==============================================================================
Block
==============================================================================

Climate-TFE is delivered as one hard level, ``tfe``, with top module
``climate_tfe``, in IHP SG13G2. The chip has one instance. It sits between the
IP front end (west), the modulator core (north), the upconverter (east) and the
register ring (south). Signals use Metal1 to Metal5 inside the block, the
supply pins are on TopMetal1, and TopMetal2 above the block belongs to the
chip. The block is handed over at two levels, the frozen design and the late
kit ECO, with the same outline, SRAMs and pins.

The frozen level of release 1.1 is the database of run signoff-15, built by
``make gds`` from an empty build folder in a clean clone and judged by
``make signoff-frozen``. Its sign-off ran at commit 8d55290 and
ended SIGNOFF PASS with 28 checks passed, as a recorded run and not under the
release bars. Figures marked signoff-15 are from that run and the hand-off
views that it built.

The ECO level of release 1.1 is the ECO of that frozen database in run
signoff-16, built and signed off at commit 1cd3e73 with SIGNOFF PASS and 29
checks under the late rules. Its own clock report passes. Figures of the
ECO level are marked "ECO, signoff-16"; the hand-off view figures of these
notes are the frozen level's.

==============================================================================
Outline and macros
==============================================================================

The outline is fixed and is listed below. It is the same as in release 1.0,
checked against the die area and rows of signoff-15's ``final.def``.

=================== ============================= ============================
Item                Size (um)                     Origin (um)
=================== ============================= ============================
Die                 3,354.24 x 2,245.32           (0, 0)
Core                3,334.08 x 2,222.64           (10.08, 11.34)
=================== ============================= ============================

The ten SRAMs are placed as listed below, unchanged from release 1.0 and
checked against the placed macros of signoff-15's ``final.def``. Positions
are the lower left corners of the macros' outlines in the block's
coordinates. Every SRAM has its pins on one long edge, which faces the logic:
down in R0, up in MX.

=============== ================================= ============== ============ ======
Instance        Macro                             Size (um)      Origin (um)  Orient
=============== ================================= ============== ============ ======
``u_matrix0``   RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x       (10.08,      R0
                                                  336.46         1,897.52)
``u_matrix1``   RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x       (854.56,     R0
                                                  336.46         1,897.52)
``u_guard0``    RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x       (2,559.68,   R0
                                                  336.46         1,897.52)
``u_parity``    RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x       (10.08,      MX
                                                  191.34         1,346.18)
``u_guard2``    RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x       (1,715.20,   MX
                                                  336.46         1,201.06)
``u_guard1``    RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x       (2,559.68,   MX
                                                  336.46         1,201.06)
``u_boot3``     RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x       (2,559.68,   R0
                                                  336.46         804.60)
``u_boot0``     RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x       (870.72,     MX
                                                  336.46         11.34)
``u_boot1``     RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x       (1,715.20,   MX
                                                  336.46         11.34)
``u_boot2``     RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x       (2,559.68,   MX
                                                  336.46         11.34)
=============== ================================= ============== ============ ======

The instance names are those of the flat netlist, with ``.u_macro`` appended
(for example ``u_matrix0.u_macro``).

==============================================================================
Pin order
==============================================================================

Pins are placed by edge. ``pin_order.csv`` is handed over with the views and
lists every port with its edge, layer, centre (``x_um``, ``y_um``) and width
along the edge (``width_um``), and one row for each TopMetal1 strap of the
supplies. The edges are summarised below from signoff-15's
``pin_order.csv``, which gives the same edges, layers, counts and widths as
release 1.0.

========= ======= ========= ==================================================
Edge      Pins    Layer     Ports
========= ======= ========= ==================================================
West      108     Metal3    ``tun_tdata[63:0]``, ``tun_tkeep[7:0]``,
                            ``tun_tlast``, ``tun_tvalid``, ``tun_tready``,
                            ``tod_seconds[31:0]``, ``tod_pps``
North     124     Metal2    ``bb_tdata[63:0]``, ``bb_tkeep[7:0]``,
                            ``bb_tlast``, ``bb_tid[5:0]``, ``bb_tvalid``,
                            ``bb_tready``, ``ifft_i[15:0]``, ``ifft_q[15:0]``,
                            ``ifft_first``, ``ifft_frame[7:0]``,
                            ``ifft_valid``, ``ifft_ready``, in the gap
                            between matrix1 and guard0
East      34      Metal3    ``duc_i[15:0]``, ``duc_q[15:0]``, ``duc_valid``,
                            ``duc_frame``, at the east end of the north band
South     74      Metal2    ``core_clk`` at the southwest corner,
                            ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,
                            ``ring_in_data[15:0]``, ``ring_in_valid``,
                            ``ring_out_data[15:0]``, ``ring_out_valid``,
                            ``scan_en``, ``scan_mode``, ``scan_in[16:0]``,
                            ``scan_out[16:0]``
Top       2       TopMetal1 ``VDD`` (264 strap rows), ``VSS`` (267 strap
                            rows), 2.2 um wide
========= ======= ========= ==================================================

Every signal pin is 0.2 um wide along its edge.

``make handoff`` fails when a port of the hand-off netlist has no row in
``pin_order.csv``, when a row cannot be read, and when a pin lies on another
edge than the pin plan gives.

==============================================================================
Power
==============================================================================

The block's supply pins are its TopMetal1 straps. The grid inside the block is
listed below.

=================== ========== ============ ==================================
Layer               Width      Pitch        Use
=================== ========== ============ ==================================
TopMetal1           2.2 um     37.8 um      upright VDD and VSS straps, half a
                                            pitch apart, the supply pins
Metal5              2.2 um     30 um        over each SRAM, crossing its
                                            Metal4 supply pins
Metal1              0.44 um    row          standard cell rails
=================== ========== ============ ==================================

The chip connects with horizontal TopMetal2 straps that cross the TopMetal1
pins. Static IR drop is judged with voltage sources where those straps cross
the pins, at a TopMetal2 pitch of 180 um for each net, with VDD at
y = 45 + 180k um and VSS at y = 135 + 180k um (``scripts/power_sources.py``,
written to ``signoff/tfe_power.toml``). The block is signed off at 3% drop per
rail. The frozen level's own drop was 0.086% (1.034 mV, on VDD, signoff-15)
and the ECO level's 0.094% (1.133 mV, on VDD) (signoff-16). The chip grid
may use the rest of the 3% at both levels, and the drops of the chip grid and
of the block add. A wider TopMetal2 pitch, or straps that do not reach every
crossing, means the block must be checked again.

==============================================================================
Clocks
==============================================================================

The block has two clocks, listed below. They are asynchronous to each other,
and the block contains the only crossing between them.

=============== ============ ========= =======================================
Clock           Frequency    Period    Use
=============== ============ ========= =======================================
``core_clk``    103.68 MHz   9.645 ns  all units, ``tun_`` ``tod_`` ``bb_``
                                       ``ifft_`` ``duc_``, scan chains 0 to 15
``ring_clk``    25 MHz       40 ns     ring side of the ring node, ``ring_``,
                                       scan chain 16
=============== ============ ========= =======================================

``core_clk`` must be exactly 15 times the output sample rate of 6.912 Msps,
since the block emits one sample every 15 cycles. It enters at the southwest
corner. In ``shift`` mode both clocks run at 20 MHz.

The insertion delay of the frozen level is listed below, from the clock port
to every register and SRAM clock pin, without derates and with an ideal edge
at the port (signoff-15, the models' clock tree path arcs for the rising
edge).

=============== ========================= ========================= ==========
Clock           Slow                      Typical                   Fast
=============== ========================= ========================= ==========
``core_clk``    1.658 to 2.144 ns         1.094 to 1.529 ns         0.769 to
                                                                    1.153 ns
``ring_clk``    0.319 to 0.473 ns         0.214 to 0.316 ns         0.155 to
                                                                    0.231 ns
=============== ========================= ========================= ==========

The spread includes the SRAM clock pins, which the tree leads on purpose. The
figures of the tree are listed below, those of the project's clock report at
the slow corner with derates.

==================================== ===================== ==================
Figure                               Frozen, signoff-15    ECO, signoff-16
==================================== ===================== ==================
Skew over the registers (sign-off)   0.396 ns              0.528 ns
Skew with the SRAMs (own report)     0.510 ns              0.573 ns
Latest sink (own report)             2.519 ns              2.738 ns
Port registers from the mean         0.250 ns              0.342 ns
==================================== ===================== ==================

The sign-off port skew is the largest over both modes and the three corners.
At the frozen level (signoff-15) it comes from ``shift`` at the typical
corner, and the ``func`` figure is 0.171 ns (slow). The limits are 3.0 ns insertion and
0.6 ns skew.

Port budgets count from the mean clock arrival at the registers, so the chip
must add the block's insertion delay when it budgets the paths to the
neighbours. The timing models carry it as the clock pin's clock tree path
arcs.

==============================================================================
Resets and sequencing
==============================================================================

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released inside the block through a synchroniser in their own domain. Each
clock must run while its reset is released. The two resets are independent and
may be asserted and released in any order. The outcome of each reset alone is
listed below.

=============== ==============================================================
Reset           Outcome
=============== ==============================================================
core only       Every core unit is idle, all tunnel slots are free and the
                registers hold their reset values. ``tun_tready``,
                ``ifft_ready``, ``bb_tvalid`` and ``duc_valid`` are low. The
                ring forwards traffic, and accesses to this node get an error
                response.
ring only       The ring side is cleared, ``ring_out_valid`` is low and
                ``ring_in_valid`` is ignored. The core keeps emitting with its
                registers unchanged.
=============== ==============================================================

No reset clears a memory, so the base symbols survive a core reset. After a
core reset the ingress discards the tunnel up to the first ``tun_tlast`` and
rejoins the stream at the next data packet. The sample grid restarts at
sample 0 of second 0 and is aligned again by the next ``tod_pps``.

The start-up sequence is:

1. Release both resets with both clocks running.
2. Read ``ID`` (0x0000) until the response is OK. Accesses get an error
   response until the core has come out of reset and seen the ring side idle.
3. Write ``TUNNEL_WAIT`` (0x0001) if the default of 10 ms does not suit the
   link. It must be longer than the longest pause of the tunnel, or the
   packets after a pause are dropped as old.
4. Load the four base symbols through ``BOOT_LOAD`` (0x1000 to 0x1FFF), 4,096
   writes.
5. Start the tunnel. The first bootstrap follows the first valid timing
   packet.

The base symbols can be reloaded at any time outside a bootstrap. A load
during a bootstrap gets an error response and must be repeated. A load cut by
a core reset can get an error response although the word was written, and
repeating it is harmless.

==============================================================================
Scan
==============================================================================

Scan flops are swapped in and stitched by the flow, by location, with each
reset synchroniser's two stages kept together and no chain ending on a first
stage. The chains of signoff-15 are listed below.

======== =================== ==================== ============ ===========
Chains   Input               Output               Clock        Flops
======== =================== ==================== ============ ===========
0 to 15  ``scan_in[15:0]``   ``scan_out[15:0]``   ``core_clk`` 658 or 659
                                                               each
16       ``scan_in[16]``     ``scan_out[16]``     ``ring_clk`` 293
======== =================== ==================== ============ ===========

The 17 chains hold 10,826 flops, against a limit of 800 a chain.

``scan_en`` selects the scan inputs and forces the clock gates open.
``scan_mode`` bypasses the reset synchronisers, so that the reset pins reach
the flops directly while shifting. Both must be held at 0 in the mission mode.
Shift runs at 20 MHz on both clocks (``shift`` mode), with the tester's
inputs and outputs budgeted at 20% of the 50 ns period.

==============================================================================
Ring node
==============================================================================

The block is node 6'h05 on the register ring (``tfe_pkg::RING_NODE``). A ring
frame is six 16-bit words with the valid signal high on all six. The ring
master must leave at least one idle cycle between frames and must send at most
one request to this node before its response returns. The node forwards every
other frame unchanged and in order, 3 ring cycles from pin to pin. A response
goes out at the next frame boundary and delays the frames behind it by its 7
cycles, which an 8-word buffer absorbs. The frame format and the registers are
given in the interface specification.

==============================================================================
Ports and budgets
==============================================================================

Budgets are the outside share of the clock period. They count from the mean
arrival of the port's clock at the block's registers, which the hand-off SDC
writes as a ``-reference_pin`` on the register nearest that mean at both
corners. Every port is modelled with an sg13g2_buf_4 driver and a 15 fF load.
Every input is registered next to its pin and every output comes from a
register next to its pin, so the chip owns the rest of each period. The
``func`` budgets by edge are listed below.

========= ============ ======== ============ ============ =====================
Edge      Ports        Clock    Input        Output       Inside share
========= ============ ======== ============ ============ =====================
West      ``tun_``     core     4.3 ns       4.3 ns       4.80 ns
West      ``tod_``     core     3.9 ns                    5.18 ns
North     ``bb_``      core     3.9 ns       3.9 ns       5.18 ns
North     ``ifft_``    core     4.8 ns       4.8 ns       4.33 ns
East      ``duc_``     core                  5.3 ns       3.85 ns
South     ``ring_``    ring     16 ns        16 ns        21.85 ns
South     ``scan_``    core or  20% of the   20% of the   tester timing
                       ring     period       period
========= ============ ======== ============ ============ =====================

The clock references of the frozen level in signoff-15 are listed below.

=========== ================================================ ==================
Clock       Reference register clock pin                     Mean arrival, slow
                                                             and fast, with
                                                             derates
=========== ================================================ ==================
core_clk    ``u_tunnel.u_slots.event_lost$_DFF_PN0_/CLK``    2.160 ns, 0.985 ns
ring_clk    ``u_ring.fifo_entry[0][16]$_DFFE_PP_/CLK``       0.584 ns, 0.261 ns
=========== ================================================ ==================

The references are within 2.1 ps (``core_clk``) and 0.8 ps (``ring_clk``) of
their clock's mean. The ``shift`` SDC uses the same registers.

``tod_`` must be synchronous to ``core_clk``. ``tod_pps`` is a one-cycle pulse
and ``tod_seconds`` must be stable while it is high. A passed modulator sample
reaches ``duc_`` at most 4 cycles after its ``ifft_`` handshake.

``bb_tready`` is the one input that is not registered first. It drives the
load enable of the ``bb_`` output registers through one gate, so its inside
share of 5.18 ns also covers that fanout.

==============================================================================
Timing exceptions
==============================================================================

The exceptions of both modes are listed below with their reasons, as the
constraints in ``constraints/`` state them.

=========================== ======== =========================================
Exception                   Mode     Reason
=========================== ======== =========================================
``scan_en`` = 0,            func     scan is off and the reset synchronisers
``scan_mode`` = 0                    are in use
``scan_en`` = 1,            shift    every scan flop takes its scan input,
``scan_mode`` = 1                    every clock gate is open and the reset
                                     pins drive the flop resets directly
Max delay one core period   func     ``core_rst_n`` is asynchronous and only
from ``core_rst_n``,                 reaches the reset synchroniser's flops
no hold
Max delay one ring period   func     the same for ``ring_rst_n``
from ``ring_rst_n``,
no hold
Max delay 50 ns from each   shift    the tester releases the resets
reset, no hold                       asynchronously to the shift clock, and
                                     with the synchronisers bypassed they
                                     reach every flop of their domain
Max delay one core period   func     requests and responses cross by a
between ``core_clk`` and             four-phase handshake through two-flop
``ring_clk``, both ways,             synchronisers with address and data
no hold                              held, so the held words settle before
                                     the synchronised strobe samples them
Max delay 50 ns between     shift    the handshake paths stay in place while
the clocks, both ways,               shifting, and no chain crosses between
no hold                              the clocks
=========================== ======== =========================================

Hold is not checked across the clocks or on the reset pins, since it has no
meaning between asynchronous events. The bounds use
``-ignore_clock_latency``.

==============================================================================
Neighbours
==============================================================================

The front end must send the tunnel in this block's profile, which differs from
ATSC A/324 in the points listed below. The specification gives each rule in
full.

* Every tunnel payload is a whole number of 8-byte words, and inner packets
  are padded with zeros to a multiple of 8 bytes.
* The first-header offset is in the low 16 bits of the RTP timestamp.
* Column parity covers fixed 4 by 4 matrices that start at a sequence number
  that is a multiple of 16. Parity sent straight after the last row of its
  matrix always rebuilds a single loss in its column.
* The timing packet uses this block's 64-byte layout, and a frame's timing
  packet is sent only after the previous frame's bootstrap has started.
* Base symbols are loaded as time-domain samples with the last symbol's phase
  inversion applied, and the cyclic shifts are sent as absolute sample shifts.
* TxID seeds and levels are chosen for this block's Gold sequence and
  amplitude table.

A loss in rows 0 to 2 of a matrix holds ``tun_tready`` low until the column's
parity has arrived and the column has been emitted, so the front end must
buffer the tunnel for that time. Packets shorter than about 4 words also cause
short stalls.

The modulator delivers each symbol as N samples, starting with the last Gs
samples, and marks the first sample of each frame with ``ifft_first`` and the
frame number on ``ifft_frame``. It should present a frame's first sample at
least 2 cycles before the ``ifft_ready`` cycle of the first preamble slot. A
baseband packet cut by a lost tunnel packet can reach the modulator short,
ending with ``bb_tlast``.

==============================================================================
Hand-off views
==============================================================================

``make handoff`` builds the views below from the routed database into
``build/tfe/handoff``, and ``make handoff-eco`` builds the same views of the
ECO database. Netlists, databases, GDS, SPEF and logs are build products and
are not kept in the repository.

=============================== ==============================================
View                            Content
=============================== ==============================================
``climate_tfe.gds``             layout of level ``tfe``
``climate_tfe.lef``             abstract: outline, pins with antenna areas,
                                TopMetal1 supply straps, Metal1 to Metal5
                                blocked
``climate_tfe_<corner>.lib``    timing model of the ports in ``func`` mode at
                                the slow, typical and fast corners
``climate_tfe.v``               netlist of the routed design, scan and
                                antenna diodes included, fill left out
``climate_tfe_<corner>.spef``   extracted parasitics at the three corners
``climate_tfe.sdc``,            constraints of the ``func`` and ``shift``
``climate_tfe_shift.sdc``       modes on the built clock tree
``pin_order.csv``               ports and supply straps with edge, layer,
                                position and width
=============================== ==============================================

Parasitics and models
---------------------

The SPEF and Liberty of each corner come from the sources listed below. The
kit's extraction rules hold one nominal model, and OpenRCX extracts a corner
of its own only from rules that hold a model for it, so each corner is the
nominal extraction with the capacitance spread that sign-off applies to these
rules, written as the SPEF's capacitance unit. This is exactly how the
sign-off run extracts its corners. Via resistance is the technology LEF's in
both. The ECO level is extracted with the late kit's rules, which carry the
12% rise of wire capacitance, and the same spread on top.

=========== ================================ ========= =======================
Corner      Liberty (cells and SRAMs)        RC        SPEF capacitance
=========== ================================ ========= =======================
slow        slow_1p08V_125C                  max       nominal x 1.12
typical     typ_1p20V_25C                    nominal   nominal
fast        fast_1p32V_m40C (SRAMs m55C)     min       nominal x 0.88
=========== ================================ ========= =======================

Each timing model is written in a session that holds only its own corner's
Liberty and SPEF, because with several corners loaded the fast model took the
slow clock-to-output and hid hold misses at the chip level. It is written from
the hand-off SDC of ``func`` with every ``set_driving_cell`` left out.
write_timing_model counts a clock port's driving cell into every arc and a
data input's driver into that input's setup and hold, where the chip's timer
adds its own driver again. ``make handoff`` times the netlist with each
corner's SPEF in OpenSTA, one corner to a session, and fails when any arc of
that corner's model differs from the block's own timing by more than 10 ps.
In signoff-15 the largest difference was 8.9 ps (fast, ``tun_tready``), and
5.4 ps at the slow corner on the same output. A slow model written with the
clock ports' driver left in was rejected on all 1,046 arcs, up to 228.4 ps
off.

What the models leave out is listed below.

* No model of ``shift`` mode is written. Scan shift at the chip is timed on
  the hand-off netlist, SPEF and ``climate_tfe_shift.sdc``.
* A clock-to-output arc carries the latest arrival only, and the timer uses
  it for hold too. The earliest arrival at an output was up to
  0.2 ps earlier in signoff-15, so hold at the chip's registers that the
  block's outputs reach must keep that margin, or be judged on the netlist.
* The arcs hold no derate, clock uncertainty or port budget. The chip applies
  its own.
* The input setup and hold arcs are constants, judged at an ideal input edge.

Constraints
-----------

The hand-off SDC of each mode is written from the mode's SDC in a session with
both corners' parasitics, with the budgets as numbers and a
``-reference_pin`` on the register nearest the mean clock arrival. It sources
no file. ``make handoff`` reads each in a clean OpenSTA session that holds only
the Liberty of the cells and SRAMs, the hand-off netlist and the slow SPEF, and
fails on any warning or error from the netlist, the SPEF or the SDC.

Antennas
--------

The abstract states the antenna areas of every signal pin, from the kit's cell
LEF and the cells on the pin's net in the routed design. Those of signoff-15
are listed below.

==================== ====== ====================== ===========================
Pins                 Count  Area (um2)             Source
==================== ====== ====================== ===========================
Inputs               190    gate 0.1092 to 1.4508  input pins of the hold
                                                   delay cells
                                                   (sg13g2_dlygate4sd3_1) on
                                                   161 inputs, of the port
                                                   buffers on 27, and of the
                                                   clock root buffers on
                                                   ``core_clk`` and
                                                   ``ring_clk``
Inputs with diodes   35     diffusion 2.0154,      sg13g2_antennanp on the
                            4.0308 or 6.0462       net (``ifft_i[7:0]``,
                                                   ``ifft_q[0]``,
                                                   ``[10:3]``, ``[13]``,
                                                   ``[15]``,
                                                   ``ifft_frame[0]``,
                                                   ``tun_tdata[23:16]``,
                                                   ``[28]``, ``[31]``,
                                                   ``tod_seconds[3]``,
                                                   ``[19]``, ``[24]``,
                                                   ``ring_in_data[11]``,
                                                   ``[15]``)
Outputs              150    diffusion 0.7068 to    output pins of the port
                            1.4136                 buffers
==================== ====== ====================== ===========================

The chip must still add the following.

* The block's own metal on each pin net is not stated (no
  ANTENNAPARTIALMETALAREA), so the chip's checker counts only the chip's
  metal on nets into the block. The chip must keep a margin for the block's
  share, or run the stricter antenna deck on the chip's GDS.
* The chip's nets into block inputs must pass the chip's antenna rule against
  the stated gate area. Where they do not, the chip must add its own diodes
  (sg13g2_antennanp) next to the pins.

``make handoff`` fails when a pin lacks its area or the area disagrees with
the routed design.

Sign-off
--------

The sign-off configurations are ``signoff/tfe.toml`` for the frozen design and
``signoff/tfe_eco.toml`` for the ECO. Both include the same limits in
``signoff/tfe.limits.toml``. ``make handoff-fails`` shows every check of the
views rejecting a broken input from ``tests/cases``.

==============================================================================
Kit update
==============================================================================

The late kit release is applied by ECO on the frozen routed database. The
outline, macros and pins stay where they are, so the views above change only
inside the block. The late kit is derived by script from the installed kit
into ``build/``. It bans the lowest drive of every function that has a higher
one, every delay cell but sg13g2_dlygate4sd3_1, and sg13g2_a221oi_1, and it
raises wire capacitance by 12% on every routing layer.

The ECO swaps each banned instance for the next allowed drive in place, remaps
sg13g2_a221oi_1 to sg13g2_a22oi_1 feeding sg13g2_nor2b_2, legalizes,
re-extracts, repairs with allowed cells and routes incrementally. The remapped
instances are the only logic change, and equivalence with the frozen netlist is
proved. The frozen RTL and scripts stay as they are. Both the frozen and the
ECO databases are handed over with their rebuild scripts, and both must pass
sign-off on the same limits, with zero banned instances after the ECO.
