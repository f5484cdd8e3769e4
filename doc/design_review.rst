##############################################################################
Climate-TFE design review
##############################################################################

.. sectnum::
   :suffix: .

==============================================================================
Findings
==============================================================================

The plan was checked for ordinary operation, for limits, errors and mode
changes, and for its budgets before design work started. Findings R1 to R10
came from that check and R11 to R15 from a second pass over the tunnel, reset
and frame rules. Each is listed below with the case that failed, its severity,
the fix now in the specification, and the run or check that covers it. Bench
runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 31 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The 144-tap symmetric prototype at 16 taps delays by 8.94 output
       samples, and no length 9T from 12 to 24 gives a whole sample. The
       bootstrap lands about 1.5 us late and off the grid.
     - serious
     - Odd prototype of 16m + 1 taps zero-padded to 9T, with a delay of
       exactly m. The scheduler starts m ticks plus the pipeline latency
       early, and the emitter discards earlier outputs.
     - Model alignment check at every ``TAPS_PER_PHASE`` from 12 to 24,
       and the bench assertion that bootstrap sample 0 lands on the
       scheduled sample (every run with a frame).
   * - R2
     - Only the postfix was shifted, so symbols 1 to 3 had the wrong
       segment order and shift, and 9,216 of 12,288 bootstrap samples were
       wrong.
     - serious
     - C A B for symbol 0 and B C A for symbols 1 to 3, with windows,
       shift sign and phase reference taken from ATSC A/321, section 5.4.
     - Sample-exact comparison of all four symbols with the model
       (workload, schedule).
   * - R3
     - With even slots in one bank, alternating long and short packets
       starve reassembly. A full matrix with a loss and parity after the
       last row needs 512 cycles in a 512-cycle window, so a packet is
       dropped in every matrix. Late parity could rebuild from a refilled
       slot.
     - serious
     - Banks interleaved by word, admission within 16 of the pointer,
       back-pressure instead of a drop while a slot is owned, and recovery
       in the parity slot. The latest guaranteed parity arrival is stated.
       Losses still cause back-pressure but no drop, at least 216 cycles a
       matrix with a loss in every column of 1,024-byte packets.
     - Murphi message and pipeline models, mixed (line rate, no drop) and
       recovery (full 4 by 4 matrix, a loss in every column, parity at
       the latest point).
   * - R4
     - With one guard interval per frame, a time-aligned frame drifts 64
       samples a symbol and ends 4,608 samples early. Segments with other
       FFT sizes and guards are not possible.
     - serious
     - Frame description with the preamble and up to four subframes, each
       with its own N, G and E, which the emitter loads per symbol.
     - guard (time-aligned frame with excess samples, differing preamble
       and subframe guards).
   * - R5
     - Fixed reads of one word every 34 cycles fall 1,536 cycles short over
       a bootstrap, so the preamble cannot follow without a gap.
     - serious
     - Reads paced by the resampler's demand through a prefetch FIFO.
     - Bench assertions that the FIFO never empties during a bootstrap,
       that a bootstrap has 13,824 samples and that the preamble follows
       with no gap (every run with a frame).
   * - R6
     - A ring reset cleared the held address and data before the core
       captured them, so the core could commit a corrupt write. An access
       during a core reset ran in the first cycle after it.
     - serious
     - Only the request and acknowledge flip-flops are reset, and a
       request is taken only after it was seen low. A core-in-reset flag
       gives an error response.
     - ring_reset and core_reset (access cut by each reset, access in the
       first cycle after each reset).
   * - R7
     - In scan shift the reset synchronisers sit in a chain and drive the
       core resets, so a shifted 0 clears flip-flops and every flush fails.
     - serious
     - Static ``scan_mode`` bypasses the reset synchronisers, set by case
       analysis in both modes.
     - Scan shift simulation through every chain.
   * - R8
     - SRAM input hold of up to 1.03 ns leaves -0.30 ns at the slow corner
       on about 770 pins. sg13g2_a221oi_1 has no higher drive, so the ECO
       could not clear it.
     - serious
     - SRAM clock lead of about 0.2 ns, one sg13g2_dlygate4sd3_1 on each
       SRAM input, and hold repair with that cell and buffers only. The ECO
       remaps a221oi_1 to a22oi_1 feeding nor2b_2.
     - Routed hold at both corners on the SRAM pins, the ECO's count of
       banned instances at zero, and equivalence of the ECO netlist.
   * - R9
     - The branch to guard0 and the ``duc_`` registers needs about 1.6 ns
       against a 1.2 ns share.
     - moderate
     - Trunk and branches on Metal4 and Metal5 at double width and spacing
       with buf_16 repeaters, and a budget of 0.9 ns for the trunk and
       1.6 ns for branches and leaves.
     - Insertion delay and skew script after the clock tree and after the
       ECO.
   * - R10
     - The kit update grows the smallest gates by 50% to 80%, so a bin at
       70% overflows after an in-place swap.
     - moderate
     - Placement density held to 0.6 in the frozen design.
     - CI floorplan check of the placed design, and the ECO run record
       (cells moved, legality).
   * - R11
     - Parity arriving after its column had closed was applied to the
       slots of the next matrix and rebuilt a wrong packet there.
     - serious
     - SNBase is kept with the parity slot, and recovery only XORs the
       packets that SNBase covers. Parity for a closed or complete column
       is dropped and counted.
     - recovery, Murphi message model
   * - R12
     - A short core reset during a ring access left the ring side waiting
       for an acknowledge that never came.
     - serious
     - The core-in-reset flag stays set until the core has seen the
       request low after its reset.
     - core_reset
   * - R13
     - A data packet 16 to 31 ahead of the pointer had no rule and could be
       dropped.
     - moderate
     - Header word taken and ``tun_tready`` held low until the packet is
       within 16 and its slot is released.
     - reorder, Murphi message and pipeline models
   * - R14
     - After a core reset or a long outage the ingress could not rejoin a
       running stream.
     - serious
     - After a core reset the words up to the first ``tun_tlast`` are
       discarded and the pointer is loaded from the first data packet. A
       packet 32 or more ahead drains the slots and reloads the pointer.
     - core_reset, reorder
   * - R15
     - One lost timing packet put the modulator's symbols into the wrong
       frame from then on.
     - serious
     - ``ifft_frame`` is valid with ``ifft_first``. Older frames' symbols
       are discarded and counted, and newer ones are held until scheduled.
     - schedule
   * - R16
     - A matrix of 1,024-byte packets with its whole last row lost and
       parity after it arrives in 2,088 cycles, but each matrix bank then
       needs 2,304 accesses (ingress writes, reassembly reads and recovery
       reads). Continuous line rate with a loss in every column cannot be
       held with two matrix banks, and the first bench workload measured
       0.84 words per cycle.
     - moderate
     - No change to the banks. Back-pressure drops nothing, and the
       specification states that the front end sends line-rate bursts of
       one matrix and its parity, with about 520 idle cycles per column to
       be rebuilt before the next burst.
     - workload (1.0 words per cycle within bursts), recovery
       (back-to-back matrices with losses, no drop)

==============================================================================
Release 1.1: clock gating
==============================================================================

Release 1.1 adds clock gates to recover power at the frozen outline, clock
and targets, with the testbench held fixed. The findings of the review of
release 1.0 (P1 to P4, F1 to F3) shaped the plan. The plan was then checked
once more, against the requirements and the plan alone, for reset, scan
entry and exit, mode changes, the first cycle after each reset, enables,
the clock tree budgets, the power arithmetic and the mutant draw (G1 to
G7). Runs are named as in the run list.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 31 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A power goal that is missed and listed leaves the run OPEN, so PASS
       and ``--release`` cannot both hold, and a pending row for one
       mutant survivor while the bar is met fails as a stale row.
     - serious
     - Two outcomes for the release, goal met or missed after three
       attempts. Mutants are listed only as the bar's item while it fails.
     - ``signoff lock`` (passes with the locked single-row list); the
       release run is still to come.
   * - P2
     - The gating edits redraw the mutants of every gated module against
       a bench that cannot change, with one mutant of margin.
     - serious
     - Registers move to their own always block on the gated clock with
       their enable text unchanged; the function run comes before layout.
     - gates-rtl: 27 of 30 and 16 of 20 (control), as release 1.0.
   * - P3
     - One more stage on the tunnel ingress branch breaks insertion, skew
       and port skew, and the release 1.0 tree pads one gated branch
       against the mean of all gated registers.
     - serious
     - Port registers stay ungated. Gates are cloned at their leaf buffers
       with a buffer under each clone and a distribution of their own, and
       each clone is padded against its own registers.
     - gate-trial on release 1.0's placement (clock report), trial-rt
       after routing, signoff-15 (frozen level: port skew 0.250 ns,
       clock-pin slew 63.7 ps, own clock report 2.519 ns and 0.510 ns)
       and signoff-16 (ECO level: port skew 0.342 ns, clock-pin slew
       64.0 ps, own clock report 2.738 ns and 0.573 ns).
   * - P4
     - With no case analysis in shift mode, ``scan_en`` to the ring
       chain's 293 scan enables falls only under the latency-free
       crossing bound, with no hold check.
     - moderate
     - A second input delay on ``scan_en`` against ``ring_clk``; in the
       flow's session a shift-rate relation and a bound from the port.
     - scan-en: shift-mode setup and hold of the core and ring scan
       enables and the gate test enable at both levels of release 1.0.
   * - F1
     - ``scan_en`` is timed in no mode, and after the ECO the flow's own
       session read -0.159 ns on it at the functional clock.
     - moderate
     - ``scan_en`` is free in ``shift`` at the shift clock with the scan
       port budget, and constant in ``func``.
     - scan-en (worst shift hold +0.245 ns at the fast corner, frozen
       level; the flow's session reads +28.8 ns on the former path).
   * - F2
     - The frozen level's own skew is 0.539 ns of 0.6 ns, widened by SRAM
       leads up to 0.263 ns.
     - moderate
     - The SRAM lead is aimed at the middle of its band.
     - Not changed. The clock report reads SRAM leads of 0.062 to
       0.258 ns and a skew of 0.510 ns at the frozen level (signoff-15),
       and 0.023 to 0.215 ns and 0.573 ns at the ECO level (signoff-16).
   * - F3
     - The clock tree stage gave two results on two hosts of the same
       processor model.
     - minor
     - Margins are kept over both results, and the host is recorded.
     - cts-rep: the gated tree's stage from two build paths, a bare
       environment and three bound cores gave one database. The cause of
       the two hosts' results is still not found.
   * - G1
     - Moving a whole always block behind a gate could put an enable's own
       source register, a clear or a read pointer behind it, and no check
       would see it.
     - serious
     - Only the listed registers move. Each enable is proved to cover its
       registers' writes, and the netlist's gated flops and enable cones
       are checked against a table.
     - gates-1 (eleven one-step proofs, two bad enables fail), gates-2
       (netlist check and its bad inputs).
   * - G2
     - The saving assumes that a closed gate's flops draw nothing. At
       1.0 uW a flop both goals would be missed.
     - moderate
     - The bootstrap's flops draw 1.0 uW at a gate that is open on 25% of
       the edges, so a gate open on 1% leaves about 0.04 uW a flop.
     - power-grp; signoff-15 reads 39.730 mW at the frozen level and
       signoff-16 41.010 mW at the ECO level.
   * - G3
     - A multicycle of 5 from ``scan_en`` without ``-hold 4`` moves the
       hold check, and a ``scan_en`` case analysis left in ``shift``
       would leave it untimed in every mode.
     - moderate
     - Multicycle of 4 with ``-hold 3`` in the flow's session, and no
       case analysis on ``scan_en`` in ``shift``.
     - scan-en.
   * - G4
     - Mutants on new enable expressions or test enables could survive a
       fixed bench.
     - moderate
     - One named enable for the gate and the block where they are equal.
       A test-enable mutant is set aside by sign-off since it shows only
       when ``scan_en`` rises.
     - gates-rtl (no new survivor from a gate; survivor 31 is a shift of
       the draw in unchanged tunnel slot logic).
   * - G5
     - The scan simulation's bad case inverts only the test enables, so a
       gate whose enable holds a 1 in the flush pattern still shifts.
     - minor
     - The bad case also ties every gate's enable to 0, and the failing
       chains are taken from the netlist.
     - Scan shift simulation's bad case, on signoff-10's netlist exactly
       chains 4, 8, 12, 13 and 14, and on signoff-15's frozen netlist
       exactly the 16 core chains, as the netlist's gated flops give.
   * - G6
     - ``start_next`` compares against ``pending``, which has no reset.
     - minor
     - None needed: ``start_next`` includes ``armed``, which resets to 0,
       so the start gate is closed after reset.
     - Four-state run (every gate enable 0 after reset, gates-rtl).
   * - G7
     - The plan's gate lead and port skew claims did not match its own
       budget.
     - minor
     - The specification states the budget of the cloned branches.
     - gate-trial.
