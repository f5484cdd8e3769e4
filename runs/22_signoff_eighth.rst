##############################################################################
Run signoff-8: make signoff with a third repair round at the frozen level
##############################################################################

``make signoff`` was started at 00:58 in a clean clone of commit b644a95,
with build/ linked to a new, empty folder. It ended at 05:00 (4 h 02 min). Commit b644a95
adds a third repair round on the extracted frozen design, because the second
round's reroute had left two scan data inputs of the boot3 read registers
at +0.047 ns of hold in signoff-6, under the flow's target of +0.05 ns. The
frozen level's flow is otherwise that of signoff-6. A second build of the
frozen level (rebuild-3, ``make gds`` in another clean clone of b644a95) ran
beside it up to the GDS.

1. Verdicts
===========

Both levels passed::

    SIGNOFF PASS tfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tfe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check is not applicable outside the project's own checkout. It was
run there on the same limits at b644a95 (run lock-3)::

    PASS  lock         2 of 2 items passed, 0 s

The project's own checks passed on both levels: the clock report, the
utilisation and aspect check, the scan shift simulation through 17 chains,
each check's bad input, the four-state run and its bad case, the banned-cell
count, the netlist name check, and the hand-off views of both levels with
their pin order, abstract, antenna, SDC and model checks. The bad input of
each view check was run on the frozen level's views.

2. Third repair round
=====================

The repair stage reads the routed design's extraction, repairs setup to
+0.2 ns and hold to +0.1 ns, and routes the changed nets again. The rounds of
the frozen level are listed below, with the flow's own figures before and
after each round (both corners, extracted).

=========== ================ ================ ============= =================
Round       Before           After            Hold buffers  Time
=========== ================ ================ ============= =================
1           -0.774 / -0.125  +0.228 / -0.017  342           24 min
2           +0.228 / -0.017  +0.228 / +0.047  297           14 min
3           +0.228 / +0.047  +0.228 / +0.097  15            15 min
=========== ================ ================ ============= =================

Figures are setup / hold in ns. The third round found 16 endpoints under
+0.1 ns of hold and inserted 15 buffers, one more for a fanout limit, and
one antenna diode after its reroute. It rerouted 3,725 wires, among them
every SRAM and port net, which each round routes afresh. The two boot3
scan data inputs went from +0.047 ns to +0.352 and +0.357 ns at sign-off::

    hold  0.351840  u_boot3.rdata[44]$_DFFE_PP_/SCD  from u_boot3.rdata[43]$_DFFE_PP_/Q
    hold  0.357485  u_boot3.rdata[46]$_DFFE_PP_/SCD  from u_boot3.rdata[45]$_DFFE_PP_/Q

The database after the second round is equal byte for byte to signoff-6's
final database (SHA-256 2c03a51dbf8fd482 in run record 20), so the third
round started from the design that signoff-6 signed off.

3. Figures
==========

The sign-off figures of both levels are listed below, with those of
signoff-6 for comparison.

================================ ========== ========== ========== ==========
Figure                           Frozen     ECO        Frozen,    ECO,
                                                       signoff-6  signoff-6
================================ ========== ========== ========== ==========
Setup slack, worst (ns)          +0.228     +0.156     +0.228     +0.214
Hold slack, worst (ns)           +0.097     +0.102     +0.047     +0.100
Clock skew, sign-off (ns)        0.403      0.365   0.433      0.362
Clock skew, own report (ns)      0.467      0.383  0.467      0.380
Latest sink, own report (ns)     2.589      2.628   2.589      2.643
Port skew (ns)                   0.266      0.168   0.267      0.167
Clock-pin slew, typical (ps)     125.7      132.4   125.7      132.7
Worst capacitance (fF of 64)     46.7       61.9    45.3       47.6
IR drop (%)                      0.078      0.079     0.078      0.081
Power, workload (mW)             66.8       67.8    66.8       67.8
Utilisation (%)                  51.68      53.59   51.68      53.58
Standard-cell area (um2)         1,304,256  1,445,747   1,303,989  1,445,059
================================ ========== ========== ========== ==========

The sign-off skew of signoff-6 is given as that run recorded it.

4. Margins
==========

The flow's targets are +0.10 ns setup and +0.05 ns hold at sign-off. Both
levels meet both. The frozen level's worst setup endpoint is
``u_tunnel.u_slots.parity_timestamp[27]`` at +0.228 ns, as in signoff-6. Its
worst hold endpoint is the scan data input of the divider's busy flag,
``u_scheduler.u_divider.busy``, from ``remainder[10]``, at +0.097 ns at the
fast corner. Six endpoints lie under +0.10 ns of hold, four of them
``ifft_`` inputs into the emitter at +0.099 ns, whose hold is set by the
port budget.

The ECO level, which starts from the new frozen database, ends at +0.156 ns
setup (``u_scheduler.start_second[31]`` from the divider quotient) and
+0.102 ns hold (a scan data input of the timing output queue in reassembly)
under the late rules. Its worst capacitance rose from 47.6 fF in signoff-6 to
61.9 fF of the 64 fF limit, at ``u_matrix0.u_macro/A_DOUT[25]``. The repair
stage buffers SRAM outputs over 48 fF before it routes the SRAM nets again,
so an output whose net the last reroute lengthens is judged only by the
limit check after it. Whether the reroute raised this net's load was not
traced.
The flow's last ECO round also read two fanout limits over (a tree buffer at
10 and a placement buffer at 9 of 8) that sign-off reads at 8 and 3. The
database shows 2 and 6 sg13g2_antennanp diodes on those nets, which the
flow counts as loads and sign-off does not.

5. SRAM clock lead
==================

The project's clock report puts the SRAM clock pins 0.018 to 0.197 ns before
the register mean in the frozen level, the guard SRAMs at 0.018 to 0.046 ns,
against 0.04 to 0.20 ns in signoff-6. After the ECO, under the late rules, the
guard SRAMs lie 0.012 to 0.028 ns after the mean and the others 0.069 to
0.159 ns before it. The lead serves the read path. Sign-off reads the guard
SRAMs' read paths into their ``rdata`` registers at +0.728 ns (frozen) and
+0.576 ns (ECO) of setup at the slow corner, their inputs at +6.85 and
+6.76 ns of setup, and their inputs at +0.248 ns of hold at the fast corner at
both levels, so the lead is not needed at the guard SRAMs.

6. Second build
===============

rebuild-3 built the frozen level in a second clean clone of b644a95 at 8
threads a stage, beside signoff-8, and ``scripts/compare_builds.py`` found
every frozen stage file equal. Its ECO level was not built, so the ECO is
compared across builds only at signoff-6 and rebuild-2 (run record 20). The
first 16 hex digits of each file's SHA-256 are listed below.

=========================== ================== ===========================
Stage file                  SHA-256, first 16  rebuild-3
=========================== ================== ===========================
tfe/1_synth.v               28b198e29946ac29   equal, as in signoff-6
tfe/8_route.odb             fb846e2b93c616c3   equal, as in signoff-6
tfe/9_repair.odb            5d13e9ae86f09f43   equal, as in signoff-6
tfe/9_repair_2.odb          2c03a51dbf8fd482   equal, signoff-6's final.odb
tfe/final.odb               a98475138c340244   equal
tfe/final.def               6b904093e1918206   equal
tfe/final.v                 61910785e9992dd3   equal
tfe/final.gds               93a661631ad0993d   equal
=========================== ================== ===========================

Every other frozen stage file (floorplan to global route) was equal in both
builds and to signoff-6's hash.

7. Release runs
===============

``signoff run --release`` was run on the databases of this run at both
levels, each with its own output folder, while the ECO's own sign-off ran::

    SIGNOFF PASS tfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults     (release-3)
    SIGNOFF PASS tfe_eco: 30 passed; not applicable: lock, rebuilt, levels, faults         (release-4)

The goals of the locked limits, the die area among them, passed in both.

8. Not checked
==============

The lock was compared from the project's checkout, not in this run. The ECO
level was built once at this commit. Commits after b644a95 change only the
README, documents and run records.
