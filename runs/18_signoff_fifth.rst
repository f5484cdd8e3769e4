##############################################################################
Run signoff-5: make signoff in the project's checkout
##############################################################################

``make signoff`` was started at 12:30 in the project's own checkout at commit
853ae2f, with build/ linked to a new, empty folder, so that the lock check
could compare the limits in the same run. It ended at 15:34 (3 h 04 min)
with every target passed. No file was changed while it ran.

1. Verdicts
===========

Both levels passed, and the lock check passed at both::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3530 s
    SIGNOFF PASS tfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    SIGNOFF PASS tfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks passed on both levels: the clock report, the
utilisation and aspect check, the scan shift simulation through 17 chains,
each check's bad input, the banned-cell count (0 of 345,433 instances after
the ECO, 45,494 in the frozen database), the netlist name check and the
hand-off views with their pin order and abstract checks.

2. Figures
==========

The sign-off figures of both levels are listed below, with those of
signoff-4 for comparison.

================================ ========== ========== ========== ==========
Figure                           Frozen     ECO        Frozen,    ECO,
                                                       signoff-4  signoff-4
================================ ========== ========== ========== ==========
Setup slack, worst (ns)          +0.050     +0.207     +0.163     +0.146
Hold slack, worst (ns)           +0.023     +0.051     +0.045     +0.050
Clock skew, sign-off (ns)        0.411      0.386      0.404      0.382
Clock skew, own report (ns)      0.475      0.406      0.518      0.414
Latest sink, own report (ns)     2.592      2.689      2.553      2.616
Port skew (ns)                   0.273      0.221      0.238      0.163
Clock-pin slew, typical (ps)     128.6      127.4      134.4      144.7
Worst capacitance (fF of 64)     48.2       47.6       53.1       -
IR drop (%)                      0.080      0.085      0.079      0.082
Power, workload (mW)             66.8       67.8       66.8       67.8
Utilisation (%)                  51.63      53.55      51.60      53.53
================================ ========== ========== ========== ==========

The ECO's worst capacitance was not kept from signoff-4.

The worst setup path of the frozen level runs from the TxID second register
to ``duc_i[10]`` (slow corner, func), and the worst hold path from
``u_bootstrap.port_write[2]`` to a scan data input of the bootstrap capture
registers (fast corner)::

    setup/func/slow_1p08V_125C  0.050206 ns  u_emitter.u_txid.second_register[0]$_DFFE_PP_/Q to u_emitter.duc_i[10]$_DFFE_PN0P_/D
    hold/func/fast_1p32V_m40C   0.023199 ns  u_bootstrap.port_write[2]$_DFF_PN0_/Q to u_bootstrap.captured[2][24]$_DFF_P_/SCD

The SRAM clock pins lead the register mean by 0.04 to 0.20 ns in the frozen
level and lie 0.32 to 0.47 ns before the latest sink, inside the repair
stage's band. After the ECO the three guard SRAMs are clocked 0.05 to
0.07 ns after the register mean, and the others 0.06 to 0.14 ns before it.
Hold at every SRAM input still passes at both corners.

3. Repeatability
================

The databases of floorplan, grid, global and detailed placement are equal
byte for byte to those of signoff-4, built at the same thread count (8).
The clock tree database differs in one flip-flop, whose orientation after
``optimize_mirroring`` is MX here and R180 in signoff-4, while its timing and
skew reports are equal to the last digit::

    u_bootstrap.u_rotator.q_1\[6\]$_DFF_P_ sg13g2_sdfrbpq_1 1997760 415800 MX      (signoff-5)
    u_bootstrap.u_rotator.q_1\[6\]$_DFF_P_ sg13g2_sdfrbpq_1 1997760 415800 R180    (signoff-4)

From the repair at global route on the two runs part. That stage found 9
slew violations here against 8, and added 46 hold buffers against 4, and
the final slacks differ by up to 0.11 ns. A rebuild therefore gives an
equivalent design that signs off, but not the same database, and the frozen
setup margin of this run (0.050 ns) is a third of signoff-4's.

4. Flow report and sign-off
===========================

The ECO flow's closing report, read in the flow's own session, shows
-0.103 ns on ``scan_en`` to ``u_ring.fifo_entry[5][4]`` (SCE pin) under the
9.645 ns crossing bound. The flow leaves ``scan_en`` free so that hold
repair also sees the shift paths, so this path is timed there with the
functional budgets. Sign-off holds ``scan_en`` at 0 in the func mode and
times it at 20 MHz in the shift mode, where the same path passes with over
35 ns. The flow also counts the repair's antenna diodes as loads, and
reports a fanout of 10 on ``clkbuf_5_21_0_core_clk_regs`` where sign-off
counts 8.

5. Not run
==========

The four-state Icarus run was not part of this ``make signoff``. It joined
the target and CI at commit e5cd1c9 and was run on its own at that commit:
it passes, and it rejects the copy of the RTL whose stream output register
has no reset.
