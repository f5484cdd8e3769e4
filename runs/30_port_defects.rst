##############################################################################
Runs bench-23 and func-23: six defects at the ports, before and after
##############################################################################

Six defects were found at the ports of the RTL of 04e2779: a malformed data
packet acting by its SN, parity right behind its column's last row left
uncounted, the column wait running out under ``bb_tready`` back-pressure, a
``boot_start`` ignored while a bootstrap runs, an underflow counted for the
next frame's bootstrap sample 0, and short packets taken far below one word
a cycle. The bench gained three runs for them (``admission``, ``stream`` and
``cut``, twelve runs in all), written from the specification.

1. New runs on the old RTL (bench-23)
=====================================

The bench of 15cde6e was run on the RTL of 04e2779 (``signoff run --only
design,bench``). The nine older runs pass and the three new ones fail::

    FAIL  bench        13 of 16 items passed, 29 s

Some of the 43 error lines, by run::

    admission: bb_ stopped at word 0, 0 of 6 baseband packets of the phase out before wait 2
    admission: TUNNEL_COUNT[15:0] old = 6, expected 0 (register block 0)
    admission: TUNNEL_COUNT2[47:32] resynchronisations = 1, expected 0 (register block 2)
    admission: TUNNEL_COUNT2[15:0] malformed = 0, expected 2 (register block 4)
    admission: TUNNEL_COUNT2[31:16] parity dropped = 19, expected 24 (register block 5)
    stream:    TUNNEL_COUNT[63:48] rebuilt = 1, expected 2 (register block 0)
    stream:    4-word packets without loss: 512 words taken in 1743 cycles of tun_tvalid (0.294 a cycle), expected one every cycle
    stream:    8-word packets without loss: 1024 words taken in 1378 cycles of tun_tvalid (0.743 a cycle), expected one every cycle
    cut:       EMIT_COUNT[15:0] underflows = 1201, expected 1200 (register block 0)
    cut:       frame 3 bootstrap sample 0: got 06c2 20de on duc_, expected d402 d470
    cut:       frame 5: duc_frame low in 22208 of its 22208 samples, the first at sample 0

The ``stream`` run's lost count (340) is inflated by the run waiting out
its time-out after the first failure. A control with a 3,000-cycle
``bb_tready`` hold in place of 13,197 passes on the old RTL, so the
failure comes from the hold outlasting the wait.

2. Mends
========

========================== ===================================================
Defect                     Mend
========================== ===================================================
Malformed packet by SN     Drop verdicts travel in the verdict queue and count
                           at a well-formed ``tun_tlast``, as malformed
                           otherwise. The pointer is loaded at the good commit
                           of the packet that claimed it. A packet 32 or more
                           ahead is dropped with no drain when its end is seen
                           malformed in the buffer, and a drain that had to
                           begin ends with the pointer unloaded.
Parity behind its column   A parity query waits while a data row of its column
                           or its own parity slot is still being written.
Column wait                The wait stands still while reassembly holds the
                           pointer's descriptors.
``boot_start`` ignored     A start during a bootstrap restarts the bootstrap
                           path and clears the reads in flight.
Underflow at a cut         The bootstrap tells the emitter one slot ahead of
                           each bootstrap sample 0, so the cut slot is decided
                           as the new frame's.
Short-packet rate          Commits and finished descriptors are applied beside
                           the selected slot table operation, and the column
                           check runs only while a parity slot is full, so a
                           packet takes two operations (four cycles).
========================== ===================================================

3. Function after the mends (func-23)
=====================================

``make ci-function`` at 15cde6e (lock, design, bench, coverage, mutants)::

    PASS  bench        16 of 16 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 35 s
    PASS  mutants      2 of 2 items passed, 394 s
    figures: bench_sample_interval_cycles=15 bench_ingress_words_per_cycle=1 bench_cycles=8.2761e+05

The ``stream`` run's lossless streams are taken at one word a cycle:

============================= ============ ============
Packet size (words)           04e2779      15cde6e
============================= ============ ============
4                             0.294        1.000
5                             0.531        1.000
6                             0.630        1.000
7                             0.674        1.000
8                             0.743        1.000
10 and 12                     1.000        1.000
4 to 7, mixed                 0.552        1.000
============================= ============ ============

Mutants: 26 of 30 (25 caught, 1 hung) and 17 of 20 in control logic
(14 caught, 3 hung), at the bars. The RTL change redrew the sample. The
survivors were 8 (``in_frame == frame_number`` inverted in the emitter's
``running_first``), 22 (a ring synchroniser stage never reset), 23 (one
read bit of the parity SRAM inverted), 29 (``header_valid`` never raised),
104 and 107 (the drain's reload case of the pointer decision stuck) and 111
(the tail check's load condition inverted).

Three cases were then added to existing runs (4582eec): a stale frame's
samples offered during the next frame's bootstrap (``cut``, catches 8),
malformed 4-word packets 32 or more SNs ahead sent inside a matrix with
their last word up to 3 cycles late (``admission``, catches 111), and a jump
of 48 SNs onto the pointer's slot under a 400-cycle ``bb_tready`` hold
(``stream``, catches 107). The mutant check on that commit (mut-23, same
draw) reads 27 of 30 and 19 of 20. The case for 107 catches it at one hold
start of 24 tried, so it may stop catching it if the timing of the slot
table moves. The survivors left:

* 22 and 23 change no port: the first stage of the synchroniser is still
  reset, and a parity word's bit inverted on its way in is inverted again
  on its way out.
* 29 changes the ports only for a header passed in the exact cycle of a
  wait expiry or a recovery start, where either outcome is allowed by the
  specification, so a port test would have to take the cycle from the RTL.
* 104 only clears a free entry of the descriptor queue, which the next step
  rewrites before it is read.

The clock gate proofs (11 of 11) and the four-state check pass on the
mended RTL. The netlist check of gates found the bootstrap gate driving
2,008 flops, one more than before, since the rotator is now cleared by a
start during a bootstrap. Its table was updated at 15cde6e.

Global placement of 15cde6e (``make gpl``) reads a worst setup slack of
+0.634 ns at 50% utilisation.

4. Not checked here
===================

The tunnel protocol models and the reference model were not run against
the mended admission rules in these runs. The model does not model the
drain that a long malformed packet can force.
