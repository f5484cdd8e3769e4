##############################################################################
Run signoff-16: the ECO's clock skew
##############################################################################

Run signoff-16 is the ECO of signoff-15's frozen database, built again at
commit 1cd3e73 and signed off at both levels. The frozen database is
signoff-15's, copied with its build folder into a clean clone of 1cd3e73,
where only ECO files and documents had changed since 8d55290. Its stamps
matched, and no frozen stage ran again. Both levels were judged side by
side at 8 threads a stage, the frozen level by ``make signoff-frozen`` and
the ECO by ``make eco-gds eco-check eco-clock-report`` and then
``make signoff-eco``.

1. The miss
===========

In signoff-15 the project's clock report failed at the ECO level::

    insertion, latest         2.838 ns  u_guard2.rdata[14]$_DFFE_PP_/CLK
    insertion, earliest       2.194 ns  u_boot2.u_macro/A_CLK
    skew                      0.644 ns  limit 0.6
    FAIL  core_clk: skew 0.644 ns over 0.6 ns (u_boot2.u_macro/A_CLK to u_guard2.rdata[14]$_DFFE_PP_/CLK)

Sign-off's own skew over the registers of that level was 0.604 ns.

2. Cause
========

``eco.tcl`` moved ``clkbuf_7_72__f_core_clk_regs`` from north of the guard2
SRAM (2030, 1567 um) to four of its six loads south of it (1951, 373 um).
The two loads left were the frozen clock pads above ``clkbuf_leaf_417``
(the emitter's ``boot_left`` registers) and ``clkbuf_leaf_418`` (the guard2
read registers), so the moved buffer's net went back round the SRAM to
them. On the routed ECO those two leaves came last, at 2.828 and 2.838 ns.
The next latest were 11 tunnel leaves at 2.738 to 2.789 ns, six of them
padded by the ECO's useful skew, whose ceiling was the later of the
register mean plus 0.25 ns and the latest register, here 2.838 ns.

The late ``boot_left`` capture also brought a large hold need into the
ECO's first hold repair, before routing. In signoff-15's routed ECO the
worst path into ``boot_left[12]`` held nine ``sg13g2_dlygate4sd3_1`` and had
0.660 ns of setup slack, and leaf 417 was the worst setup leaf of both
repair rounds (-0.472 ns in the first, +0.120 ns at the end). In the frozen
design the worst path into that register holds no delay cell and has
5.418 ns.

3. Fix
======

In 1cd3e73 a moved tree buffer leaves a copy of itself (``eco_clock_split_N``)
in its old place, on its input net, for the loads on its own side. The
ECO's useful skew also pads no leaf past the earliest sink, SRAM clock pins
included, plus ``ECO_SKEW_LIMIT`` (0.55 ns). The table compares global-route
estimates of the ECO on the same frozen database, with the clock report run
on ``eco_grt.odb``.

=============================== ==================== ====================
Global route                    signoff-15 (68ca94b) signoff-16 (1cd3e73)
=============================== ==================== ====================
Latest sink                     2.823 ns             2.734 ns
Earliest sink                   2.205 ns             2.163 ns
Leaves 417 and 418              about 2.82 ns        2.164, 2.165 ns
Spread of all sinks             0.619 ns             0.571 ns
Setup, global route estimate    -0.544 ns            -0.544 ns
=============================== ==================== ====================

The copy takes leaves 417 and 418 earlier than any other sink, since the
frozen pads above them were sized for the tree as it was. Their registers
have room for it: the ``boot_left`` path into bit 12 had 6.025 ns of slack at
global route and the guard2 read registers capture from the SRAM with over
1 ns.

4. Repair rounds
================

The repair rounds read::

    route repair before: setup -0.210 ns, hold 0.036 ns, 13 electrical violations
    eco repair: 16 capture leaves below the setup margin, setup -0.022 ns after padding
    route repair after: setup -0.028 ns, hold 0.096 ns, 3 electrical violations
    eco repair: 3 capture leaves below the setup margin, setup -0.028 ns after padding
    route repair after: setup 0.081 ns, hold 0.100 ns, 3 electrical violations

The first round's ceiling was 2.714 ns (earliest sink 2.164 ns), and it
padded 14 leaves with 20 pads. Leaves 152 and 154 of the tunnel's slot
table needed 0.410 and 0.382 ns and took 0.226 and 0.225 ns, against 0.324
and 0.322 ns in signoff-15, so the setup repair had more to do there. The
second round padded nothing, since no leaf had room for a pad's step.

5. Results
==========

The ECO's figures are compared below.

=============================================== ============ ============
ECO level                                       signoff-15   signoff-16
=============================================== ============ ============
Own clock report: latest sink                   2.838 ns     2.738 ns
Own clock report: earliest sink                 2.194 ns     2.165 ns
Own clock report: skew, all sinks (limit 0.6)   0.644 ns     0.573 ns
Own clock report: register mean                 2.409 ns     2.379 ns
SRAM lead before the register mean              0.041 to     0.023 to
                                                0.215 ns     0.215 ns
Useful-skew pads, leaves                        38, 20       20, 14
Hold buffers (before routing, rounds 1 and 2)   2,531, 118,  2,520, 90, 3
                                                6
Flow setup, hold after the last round           +0.120,      +0.081,
                                                +0.100 ns    +0.100 ns
Sign-off's skew over the registers              0.604 ns     0.528 ns
Sign-off setup, hold                            +0.120,      +0.081,
                                                +0.100 ns    +0.0998 ns
Sign-off port skew                              0.409 ns     0.342 ns
Power on the workload                           41.07 mW     41.01 mW
Sign-off                                        PASS, 29     PASS, 29
                                                checks       checks
=============================================== ============ ============

The clock report of signoff-16's ECO reads::

    insertion, latest         2.738 ns  u_tunnel.u_ingress.in_data[55]$_DFF_P_/CLK
    insertion, earliest       2.165 ns  u_guard2.u_macro/A_CLK
    skew                      0.573 ns  limit 0.6
    clock report: PASSED, see build/tfe_eco/reports/clock_report.txt

The ECO's sign-off ended ``SIGNOFF PASS tfe_eco: 29 passed``, DRC (4,701 s)
and LVS included. The ECO's clock report, utilisation check (54.41%),
scan shift simulation (17 chains flushed) and hand-off view checks passed,
and ``make signoff-eco`` ended with exit status 0.

The frozen level's sign-off at 1cd3e73 ended SIGNOFF PASS with 28 checks,
and every figure that it recorded in ``runs/signoff.csv`` equals
signoff-15's. Its own checks, bad cases and hand-off views passed.

``signoff run --release`` on the ECO database (run release-10, at 94fc6b2,
where only documents and comments had changed) ended ``SIGNOFF PASS
tfe_eco: 30 passed`` with nothing open, mutants 27 of 30 and 19 of 20
(control). The frozen database is release-8's, unchanged.

6. Not run
==========

``make signoff`` was not run as one command: the frozen database was
signoff-15's, and each level was judged by its own make target. The
latest sink of the ECO is now a tunnel ingress register behind the
repeater that the ECO adds at the parity SRAM (``clkbuf_leaf_205``), and
0.027 ns of the skew target is left.
