##############################################################################
Run signoff-6: make signoff at the frozen outline with the new repair margins
##############################################################################

``make signoff`` was started at 17:48 in a clean clone of commit 58ad96e,
with build/ linked to a new, empty folder. It ended at 22:51 (5 h 03 min).
Commit 58ad96e takes the outline from the settings, writes the GDS without
time stamps and lets the repair rounds on the extracted design aim at 0.2 ns
setup and 0.1 ns hold. Two other builds ran beside it (run record 20), and
the machine was shared, so the stage times are longer than in signoff-5.

1. Verdicts
===========

Both levels passed::

    SIGNOFF PASS tfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS, 29ERDICT

The lock check is not applicable outside the project's own checkout. It was
run there on the same limits (run lock-2)::

    PASS  lock         2 of 2 items passed, 0 s

The project's own checks passed on both levels: the clock report, the
utilisation and aspect check, the scan shift simulation through 17 chains,
each check's bad input, the four-state run and its bad case, the banned-cell
count, the netlist name check and the hand-off views of 58ad96e with their
pin order and abstract checks.

2. Figures
==========

The sign-off figures of both levels are listed below, with those of
signoff-5 for comparison.

================================ ========== ========== ========== ==========
Figure                           Frozen     ECO        Frozen,    ECO,
                                                       signoff-5  signoff-5
================================ ========== ========== ========== ==========
Setup slack, worst (ns)          +0.228     +0.214     +0.050     +0.207
Hold slack, worst (ns)           +0.047     +0.100     +0.023     +0.051
Clock skew, sign-off (ns)        0.433      0.362      0.411      0.386
Clock skew, own report (ns)      0.467      0.380      0.475      0.406
Latest sink, own report (ns)     2.589      2.643      2.592      2.689
Port skew (ns)                   0.267      0.167      0.273      0.221
Clock-pin slew, typical (ps)     125.7      132.7      128.6      127.4
Worst capacitance (fF of 64)     45.3       47.6       48.2       47.6
IR drop (%)                      0.078      0.081      0.080      0.085
Power, workload (mW)             66.8       67.8       66.8       67.8
Utilisation (%)                  51.68      53.58      51.63      53.55
================================ ========== ========== ========== ==========

3. Margins
==========

The flow's targets are +0.10 ns setup and +0.05 ns hold at sign-off. The
frozen level meets the setup target with +0.228 ns and misses the hold
target by 3 ps. Only two endpoints lie under +0.05 ns, both scan data inputs
of the boot3 read registers, each fed straight from its neighbour's output::

    hold/func/fast_1p32V_m40C  0.046986 ns  u_boot3.rdata[45]$_DFFE_PP_/Q to u_boot3.rdata[46]$_DFFE_PP_/SCD
    hold/func/fast_1p32V_m40C  0.047206 ns  u_boot3.rdata[43]$_DFFE_PP_/Q to u_boot3.rdata[44]$_DFFE_PP_/SCD

Ten endpoints lie under +0.10 ns. The second repair round inserted 297 hold
buffers and ended its repair at +0.100 ns worst hold, but after its reroute
and fresh extraction the flow read +0.047 ns on these two paths, as sign-off
did. Which change of the reroute took the margin (the clock padding of that
round or the new wires) was not found. The fix belongs on the scan path, as
a delay cell at each of the two SCD pins in an ECO stage on the routed
database, which was not built in this run.

The worst setup path of signoff-5 (TxID to ``duc_i[10]``) now has +0.275 ns.
The worst setup endpoint is ``u_tunnel.u_slots.parity_timestamp[27]`` at
+0.228 ns, from the ingress header register.

The ECO level meets both targets under the late rules, with +0.214 ns setup
(``u_scheduler.start_second[31]`` from the divider quotient) and +0.100 ns
hold (a scan data input of the timing output queue in reassembly). The flow's
second ECO repair round read -0.069 ns on paths from ``scan_en`` to the ring
FIFO scan enables under the flow's own max delay, which sign-off does not
time because it holds ``scan_en`` by case analysis (see the ECO document).

4. SRAM clock lead
==================

The project's clock report puts the SRAM clock pins 0.04 to 0.20 ns before
the register mean in the frozen level. After the ECO, under the late rules,
the guard SRAMs lie from 0.015 ns after to 0.005 ns before the mean and the
others 0.065 to 0.152 ns before it. The lead serves the read path. Under the
late rules the guard SRAMs' read paths into their ``rdata`` registers keep
+0.626 ns of setup at the slow corner, their inputs at least +6.72 ns of
setup, and their inputs at least +0.254 ns of hold at the fast corner, so
the lead is not needed at the ECO level.

5. Not checked
==============

The lock was compared from the project's checkout, not in this run. The
run's hand-off views were those of 58ad96e. The views of dbf7d45 were made
on this run's databases in run handoff-2, and its bench, with the recovery
bound, was run on the same netlists in run bench-3. signoff-7, which would
have been a full ``make signoff`` of eaa9f51, was stopped for memory after
its frozen GDS.

6. Release runs
===============

``signoff run --release`` was run on the databases of this run at both
levels, each with its own output folder. Both ended with nothing open::

    SIGNOFF PASS tfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults     (release-1)
    SIGNOFF PASS tfe_eco: 30 passed; not applicable: lock, rebuilt, levels, faults         (release-2)

The goals of the locked limits, the die area among them, passed in both.
