##############################################################################
Run signoff-15: the column wait mend, and the ECO's skew and setup closure
##############################################################################

Run signoff-15 is release 1.1 rebuilt from an empty build folder in a clean
clone, at 8 threads a stage, after the column wait mend below. ``make gds``
ran at 5249e8d up to the first repair round, which was stopped and run
again at 91807c2 with the repair stage's electrical mends of section 3.
The stamps of synthesis to detailed routing matched at both commits. The
frozen level's sign-off ran at 8d55290, where only ECO files and documents
had changed. The ECO level was built and signed off at the commits given in
section 5.

1. Column wait under bb_tready back-pressure
============================================

The column wait stood still only while reassembly held three descriptors of
the pointer. With one or two out and ``bb_tready`` low, reassembly holds the
slots being read out just the same, the last row and parity of the next
matrix queue at the ingress behind them, and the wait ran out and skipped a
loss whose parity was sent straight after its matrix. In 5249e8d the wait
stands still while any descriptor is out, not yet taken or still being
read (``output_held`` in ``tfe_tunnel_slots.sv``). The specification's
section "Recovery and emission" and the protocol model's decisions say so.

The ``stream`` case (e5b1aee) holds ``bb_tready`` low for three column
waits, 13,197 cycles, from the first ``bb_`` word of the last packet of a
lossless matrix and, in a second pair, of the packet before it, while the
next matrix has lost its row 0 of column 0 and sends that column's parity
last. On the column wait of d71a735 it fails::

    ERROR [40086] bb_ word 6340: got tid 13 last 0 keep ff data 3de60db3e147d78e, expected tid 25 ...
    ERROR [410183] TUNNEL_COUNT[47:32] lost = 317, expected 0 (register block 0)
    ERROR [410183] TUNNEL_COUNT[63:48] rebuilt = 3, expected 4 (register block 0)

Each of the two cases fails alone on d71a735 in a generator variant that
holds only that case, at ``bb_`` words 6340 and 6335. The stall positions
are ``bb_`` word counts, so in the full case the second stall falls on a
stream already shifted by the first failure. The lost count on the old RTL
is inflated (317), since the bench waits out its traffic limit with the
tunnel idle and the pointer skips one SN per wait. Both pass on 5249e8d.

The mutant run of signoff-15 (at 8d55290) left control mutants 104 and 107
alive at the reload branch of the pointer decision. The ``stream`` case
(0c97f0a) now ends two drains while a loss marker waits under
``bb_tready`` back-pressure, one whose reused action entry holds a column
close and one whose entry holds a parity release. It catches 107 (the
reload no longer clears ``action_close``: ``bb_`` wrong from word 8,734).
Mutant 104 sets ``action_release`` at the write pointer in a waiting
decision, an entry that is always written again before it is read, so it
changes nothing that is read; the sign-off command's own proof of it ran
out of time. Both new drains depend on the exact ``bb_`` word at which the
stall begins, and a change of the reassembly pipeline's depth would leave
them passing without testing the reload.

2. Frozen build
===============

Synthesis gave 114,176 cells with buffers, 53,622 logic cells. The repair
rounds read::

    round 1  setup -1.180 -> +0.374 ns, hold -0.033 -> -0.095 ns, 15 drivers sized up, 20 SRAM outputs buffered
    round 2  setup +0.384 ns, hold +0.052 ns
    round 3  setup +0.329 ns, hold +0.095 ns
    round 4  setup +0.329 ns, hold +0.100 ns, no tree edits

3. Electrical mends in the repair stage
=======================================

Route-14's ECO failed sign-off on an SRAM input slew (``u_guard2.u_macro``
``A_DIN[58]``, 0.634 of 0.595 ns) and on delay cells over 300 fF
(``hold39079``, 337 fF, at the end of a long wire to one load). The repair
stage read the first in its list of violations but skipped the drivers of
violations at SRAM pins, and the second has no larger drive. In 91807c2 the
driver of a net over its limit at an SRAM input is sized up like any other,
and a driver over its limit with no larger drive gets a sg13g2_buf_4
halfway to the centre of its loads. In route-14's second ECO round (trial
eco-15c) two drivers were sized up and three delay cells buffered, and
sign-off's slew and capacitance misses were gone from the round's own
check. In signoff-15's frozen rounds no driver over a limit lacked a larger
drive.

4. Sign-off of the frozen level
===============================

``make signoff-frozen`` at 8d55290 ended::

    SIGNOFF PASS tfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

DRC took 3,850 s beside the ECO build, LVS 1,124 s. The figures written to
``runs/signoff.csv`` are listed below.

====================================== ======================================
Figure                                 signoff-15
====================================== ======================================
Setup, slow corner                     +0.329 ns
Hold, fast corner                      +0.0997 ns
Power on the workload                  39.730 mW
Clock tree, registers, logic, SRAMs    17.621, 20.883, 1.150, 0.076 mW
Skew over the registers (sign-off)     0.396 ns
Port skew                              0.250 ns
Clock-pin slew, typical                63.7 ps
Static IR drop                         0.086% (1.034 mV)
Utilisation                            51.93%
Lines, branches                        98.0%, 95.4%
Mutants, control mutants               27 of 30, 18 of 20
DRC, router markers                    0, 0
====================================== ======================================

The project's own checks in the same ``make`` pass: the clock report
(latest sink 2.519 ns, skew 0.510 ns, register mean 2.268 ns, SRAM leads
0.062 to 0.258 ns), utilisation (51.93%), the scan shift simulation, the
gate proofs and the netlist gate check, every bad case is rejected, the
four-state run passes and every hand-off view check passes.

5. The ECO level
================

The ECO ran on signoff-15's frozen database in the same clone. Its first
build (at 8d55290) stopped in the first repair round: after the stage's
three diode rounds one load pin kept its antenna violation, and the round
wrote no database::

    route repair: 0 router markers, 1 antenna violations
    route repair: not clean, no database is written

In 37cbe8c each diode round also puts the routing stage's antenna buffer
(sg13g2_buf_8) ahead of every load pin still over its ratio. The rounds
were run again from the routed database::

    eco before: setup -0.372 ns, hold 0.092 ns (extracted with the late rules, 75081 nets)
    eco: 0 clock pads removed
    eco: 2 register tree buffers moved across an SRAM and 4 repeaters added
    eco routed: setup -0.544 ns, hold 0.015 ns (global route estimate)
    round 1  before: setup -0.472 ns, hold 0.000 ns
             23 capture leaves below the setup margin, 20 padded (38 pads, 0.120 to 0.324 ns)
             4 antenna buffers; after: setup +0.120 ns, hold +0.092 ns
    round 2  4 capture leaves below the margin, none padded; after: setup +0.120 ns, hold +0.100 ns

RSZ-0074 did not occur in either round. The first sign-off of that
database failed only the frozen check: 22 leaf and tree buffers had a new
driver, a repeater or a useful-skew pad, which the except list did not
name. In 68ca94b ``eco/clock_loads.py`` adds every clock cell whose driver
the ECO's own cells took or left, found from the start and final
databases (22 names). ``make eco-signoff`` then ended::

    SIGNOFF PASS tfe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

DRC took 3,882 s, LVS 1,284 s. The bench of that run already held the
stream case of 0c97f0a. Its figures beside the frozen level's are listed
below.

====================================== ================== ==================
Figure                                 Frozen             ECO, late rules
====================================== ================== ==================
Setup, slow corner                     +0.329 ns          +0.120 ns
Hold, fast corner                      +0.0997 ns         +0.100 ns
Power on the workload                  39.730 mW          41.074 mW
Clock tree, registers, logic, SRAMs    17.621, 20.883,    18.316, 20.934,
                                       1.150, 0.076 mW    1.748, 0.076 mW
Skew over the registers (sign-off)     0.396 ns           0.604 ns
Port skew                              0.250 ns           0.409 ns
Clock-pin slew, typical                63.7 ps            65.6 ps
Static IR drop                         0.086%             0.092%
Utilisation                            51.93%             54.42%
Standard-cell area                     1,322,491 um2      1,507,427 um2
Mutants, control mutants               27 of 30, 18 of 20 27 of 30, 19 of 20
DRC, router markers                    0, 0               0, 0
====================================== ================== ==================

The ECO's own checks (``make eco-scripts handoff-eco``) pass except the
clock report. Utilisation is 54.42%, the scan shift simulation flushes all
17 chains, and every hand-off view check passes. The clock report fails
its skew target::

    insertion, latest         2.838 ns  u_guard2.rdata[14]$_DFFE_PP_/CLK
    insertion, earliest       2.194 ns  u_boot2.u_macro/A_CLK
    register mean             2.409 ns
    skew                      0.644 ns  limit 0.6
    FAIL  core_clk: skew 0.644 ns over 0.6 ns (u_boot2.u_macro/A_CLK to u_guard2.rdata[14]$_DFFE_PP_/CLK)

The guard2 read registers hang on ``clkbuf_leaf_418_core_clk_regs``
behind the repeater that drives the moved ``clkbuf_7_72__f_core_clk_regs``
and behind the frozen pad ``clock_pad36536`` (0.220 ns at sign-off's slow
corner). They were already the latest registers when the first round
began, and the useful skew may pad other leaves up to them. Their leaf
(with its neighbour ``clkbuf_leaf_417_core_clk_regs``, -0.472 ns before the
first round) captures the guard2 SRAM's read path, which needs the late
clock under the late rules, so that pad cannot simply be removed. In trial
eco-15f the pads above registers later than the earliest sink plus 0.55 ns
were given the tree's root buffer: the guard2 read registers came later
(2.844 ns), and the useful-skew pads were among those changed, so the trial
was stopped. The miss is listed in ``tb/pending``. A bound of the useful
skew by the earliest sink plus the skew target, and a later SRAM clock for
the boot SRAMs, are the next things to try.

The release bars were then applied to both levels' databases in the same
clone, with ``signoff run --release``, at 7c1c871 (frozen) and 49964f9
(ECO), where only documents and the pending list had changed::

    SIGNOFF PASS tfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tfe_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Their mutant runs, with the stream case of 0c97f0a, catch 27 of 30 and 19
of 20 control mutants at both levels. A first ECO release run stopped with
SIGNOFF ERROR, because the pending row for the ECO's clock report was keyed
``tfe_eco:clock_report`` and sign-off reads a key that starts with a
configuration's name as one of its checks. The row is now
``clock_report:eco``.

6. Trials on route-14's ECO
===========================

The ECO's changes were tried on route-14's databases before signoff-15's
ECO was built. Port skew was judged at global route, as the largest
distance of a port register's clock arrival from the register mean at the
slow corner under the late rules (sign-off read 0.603 ns where the first
row reads 0.634 ns):

========= ================================================== =============
Run       Register tree in the ECO                           From the mean
========= ================================================== =============
grt-15a   buffers moved as in release 1.0 (route-14)         0.634 ns
grt-15b   no buffer moved                                    1.175 ns
grt-15c   only buffers with every load across moved          0.972 ns
grt-15d   moved, repeaters above the moved buffers           0.778 ns
grt-15e   moved, repeaters for every net across, 4 pads      0.445 ns
          removed
========= ================================================== =============

In grt-15d ``clkbuf_7_42__f_core_clk_regs`` kept two of its six loads
across the parity SRAM without a repeater, and its net came out at
0.413 pF against 0.274 pF in grt-15a. In grt-15e the ingress registers'
path reads 0.080 ns of wire to the repeater, 0.177 ns through it and
0.063 ns of wire to the leaf, whose own delay fell from 0.307 to 0.173 ns
with the better slew.

The second repair round was then run on route-14's first round database
with the divider path at -0.361 ns:

========= ======================================================= ==========
Run       Second round                                            Setup
========= ======================================================= ==========
eco-15a   each RSZ-0074 net and its cells set dont_touch          stopped
                                                                  after ten
                                                                  nets
eco-15b   repair on placement estimates after RSZ-0074            -0.439 ns
                                                                  on the
                                                                  estimates
eco-15c   no rebuffering after RSZ-0074, capture leaf padded      -0.189 ns
          after the setup repair (0.136 ns)
eco-15d   padding before the setup repair, up to the mean plus    -0.096 ns
          0.25 ns (four leaves, 0.226 to 0.329 ns)
eco-15e   as eco-15d, up to the later of that and the latest      +0.033 ns
          register (0.520 to 0.622 ns)
========= ======================================================= ==========

In eco-15c the resizer's estimate after its changes read +0.199 ns, so
padding judged on it fell short; eco-15d and eco-15e judge on the
extraction before the repair. eco-15e left hold at +0.064 ns. The timing
that ``eco.tcl`` reported before the swap had been read without
parasitics: +0.840 ns of setup for route-14, where the late-rule
extraction gives -0.466 ns.
