##############################################################################
Runs signoff-3 and route-10: make signoff with clock padding, one more repair
##############################################################################

``make signoff`` was started at 01:38 on a fresh clone at commit 5313bf5 with
an empty build folder (8 threads). It built the frozen level to GDS in 78
minutes, ran the sign-off command, the project's own checks and the hand-off
views on it, and beside them the ECO.

1. Frozen level
===============

The flow's own figures along the way are listed below.

================================ ==========================================
Stage                            Result
================================ ==========================================
Clock tree (placement)           latest register 2.732 ns after three driver
                                 moves, one or two delay buffers at each
                                 SRAM pin
Global route                     one string of 26 rebuffer cells removed in
                                 each pass; setup +0.069 ns, hold +0.042 ns,
                                 no overflow
Detailed route                   0 markers, 0 antenna violations (25 min)
Repair, round 1                  28 clock pad buffers on 17 tree cells; 16
                                 SRAM outputs buffered; before -1.624 /
                                 -0.114 ns, 11 electrical; after +0.172 /
                                 -0.010 ns, 1 electrical
Repair, round 2                  no pad buffer; 3 SRAM outputs buffered;
                                 after +0.169 / +0.045 ns, 0 electrical
================================ ==========================================

The sign-off command passed 27 checks, DRC (4,167 s), LVS, equivalence, RTL
and gate simulation, mutants, slack in both modes at every corner, clocks
(port skew and clock-pin slew), IR and power (66.75 mW) among them. It
failed one item of electrical, in both modes at the slow corner::

    u_tunnel.u_ingress.h_data[33]$_DFFE_PP_/Q  300.000000  300.742798   -0.742787 (VIOLATED)

The repair stage's own extraction had read that register's load just under
its limit. Its verdict was SIGNOFF FAIL (electrical).

The project's own checks all passed on this database. The clock report gave
0.518 ns of skew (latest ``u_tunnel.u_ingress.in_data[62]`` 2.553 ns,
earliest ``u_boot1.u_macro/A_CLK`` 2.036 ns, register mean 2.315 ns, SRAM
leads 0.175 to 0.279 ns). Utilisation was 51.60% and the outline 1.4939,
and the scan shift simulation flushed all 17 chains. Every own check
rejected its bad input, and the hand-off views and their checks passed.

2. Route-10
===========

The repair stage now also sizes up every driver within 5% of its Liberty
capacitance limit. One more round of the stage at commit f4b9288 ran on
signoff-3's final database (run route-10). It sized up four drivers,
buffered one SRAM output and padded no clock cell::

    route repair: 4 drivers within 5% of their capacitance limit
    route repair after: setup 0.164 ns, hold 0.052 ns, 0 electrical violations

The sign-off command ran on route-10's database and GDS, with signoff-3's
synthesis netlist, in a clone at f4b9288. Every check passed, DRC in
4,863 s, and the verdict was::

    PASS  electrical   19 of 19 items passed, 430 s
    PASS  slack        39 of 39 items passed, 433 s
    PASS  clocks       16 of 16 items passed, 788 s
    PASS  drc          3 of 3 items passed, 4863 s
    SIGNOFF PASS tfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its main figures are listed below. The lock check had nothing to compare in
a clone outside the project's own folder, as in runs signoff-2 and
signoff-3.

============================== =================================================
Figure                         Route-10
============================== =================================================
Setup, slow                    +0.164 ns (``h_data[14]`` to ``h_data[38]``)
Hold, fast                     +0.052 ns (``u_boot2.rdata[35]`` to
                               ``captured[2][35]``)
Worst capacitance              47.2 fF of 64 fF (``u_matrix0.u_macro/A_DOUT[25]``)
Clock skew (sign-off figure)   0.403 ns; clock-pin slew 134.4 ps; port skew
                               0.238 ns
Power, IR drop                 66.75 mW; 0.079%
Utilisation                    51.60%
============================== =================================================

The project's own checks passed on route-10 (skew 0.517 ns, utilisation
51.60%, 17 chains). Route-10's database is signoff-3's with one repair round
more. A full ``make signoff`` at f4b9288, which would run both rounds with
the margin, has not been run.

3. ECO
======

The ECO ran on signoff-3's frozen database. Its figures are listed below.

================================ ==========================================
Step                             Result
================================ ==========================================
Swap, repair, global route       45,144 swapped, 352 remapped; setup
                                 -0.691, hold -0.206 ns (estimate)
Final repair, two rounds         0 markers, 0 antenna violations
eco-check                        45,496 banned instances in the frozen
                                 database (must fail), 0 in the ECO's;
                                 no name shared by a net and an instance
================================ ==========================================

The ECO's sign-off run was stopped by the kernel's out-of-memory killer 742 s
in, because route-10's sign-off ran beside it. By then it had passed 20
checks, slack (both modes, every corner, late rules), electrical, clocks
(port skew included), frozen (with 765 excepted registers), equivalence,
power and macros among them. DRC, LVS, routing, IR, RTL and gate simulation
and mutants had not reported. A second run of the ECO's sign-off, alone on
the same database (run eco-8, ``-j 3``), passed 24 checks, slack under the
late rules among them (setup +0.151 ns slow, hold +0.051 ns fast), and LVS,
routing and IR, then DRC in 4,864 s and mutants, and ended::

    SIGNOFF PASS tfe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The project's clock report on the ECO database failed, with 0.630 ns of
skew under the late rules (latest ``u_tunnel.u_ingress.in_keep[1]``
2.810 ns, earliest ``u_boot1.u_macro/A_CLK`` 2.180 ns). The ECO keeps the
frozen tree, and the late rules' 12% more wire capacitance lands on the
tunnel ingress subtree, whose nets are routed round the parity SRAM. The
failed clock report ended make's recipe before the utilisation check and
scan shift simulation, which are now targets of their own. Run by hand on
the ECO database they passed (53.52%, 17 chains).

4. Faults found in the harness
==============================

The floorplan check, the utilisation check and the ECO's banned-cell and
name checks were piped into ``tee`` in make, so a failing check would have
left its target passing. The bad-input cases ran the checks directly and
were not affected. Each target now exits with its check's status (commit
889d4a5).
