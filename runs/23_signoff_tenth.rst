##############################################################################
Run signoff-10: make signoff with the recovery pairs and the clock gate check
##############################################################################

``make signoff`` was started at 06:12 in a clean clone of commit f48d0be,
with build/ linked to a new, empty folder, and ended at 10:07 (3 h 55 min). Two commits
follow b644a95 of signoff-8. d183c16 adds a bad input to the scan shift
simulation, a netlist in which the test enable of every clock gate is
inverted. f48d0be adds the recovery pairs to the bench (run record 4,
cov-6). Neither changes the RTL, the constraints or a flow stage. A second
build of both levels (rebuild-4, ``make gds`` and then ``make eco-gds`` in
another clean clone of f48d0be) ran beside it.

An earlier ``make signoff`` of d183c16 (signoff-9) was stopped after its
clock tree stage when the bench changed. Its stage files up to 5_place.odb
were equal to signoff-8's, and its 6_cts.odb was not (section 2).

1. Verdicts
===========

Both levels passed::

    SIGNOFF PASS tfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tfe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The project's own checks passed on both levels: the clock report, the
utilisation and aspect check, the scan shift simulation through 17 chains,
each check's bad input, the four-state run and its bad case, the banned-cell
count, the netlist name check, and the hand-off views of both levels with
their pin order, abstract, antenna, SDC and model checks. The new bad input
of the scan shift simulation was rejected on exactly the chains that hold
the gated flops::

    bad_clock_gate: u_bootstrap.u_clock_gate.u_gate clocks 2007 flops, 2007 on chains
    bad_clock_gate: 1 gates inverted, chains 4, 8, 12, 13, 14 must fail
    SCAN FAIL  5 of 17 chains broken

The bench passed on the RTL and gatesim passed on the netlists of both
levels with the recovery pairs, and the draw caught 27 of 30 mutants over all
modules and 16 of 20 in control logic, as in cov-6.

2. Clock tree on two machines
=============================

signoff-10 and rebuild-4 are equal byte for byte in every stage file of both
levels, through both GDS files. signoff-9, signoff-10 and rebuild-4, all
built on one machine, gave the same 6_cts.odb (SHA-256 5037bc10aa910b52).
signoff-8 and rebuild-3, built on another machine, gave
7fe13a03211eb616, and every later stage file differs from there. The two
clock tree databases have the same instances, locations and connections,
and differ in the orientation of one flip-flop, the same one that parted
signoff-4 and signoff-5 (run record 20)::

    u_bootstrap.u_rotator.q_1[6]   MX (signoff-8, rebuild-3)   R180 (signoff-9, signoff-10, rebuild-4)

The stage ends with ``optimize_mirroring``. The half-perimeter wire length of
the flop's six nets, counted in database units from the pin positions of
the signoff-10 database, is 283,222 with MX and 284,090 with R180, so the
choice is not an exact tie on that measure. Both machines were AMD EPYC
processors; that of signoff-10 is family 25, model 1, with AVX2 and without
AVX-512. The other machine's model was not recorded. The thread count
is 8 in every build. The flow therefore repeats exactly on one machine, and
two machines gave two results. The cause inside the step was not isolated,
and no change was made to the flow.

3. Figures
==========

The sign-off figures of both levels are listed below, with those of
signoff-8 for comparison.

================================ ========== ========== ========== ==========
Figure                           Frozen     ECO        Frozen,    ECO,
                                                       signoff-8  signoff-8
================================ ========== ========== ========== ==========
Setup slack, worst (ns)          +0.215     +0.194     +0.228     +0.156
Hold slack, worst (ns)           +0.096     +0.103     +0.097     +0.102
Clock skew, sign-off (ns)        0.414      0.337      0.403      0.365
Clock skew, own report (ns)      0.539      0.422      0.467      0.383
Latest sink, own report (ns)     2.598      2.609      2.589      2.628
SRAM lead, own report (ns)       0.185 to   0.143 to   0.018 to   -0.028 to
                                 0.263      0.229      0.197      0.159
Port skew (ns)                   0.267      0.173      0.266      0.168
Clock-pin slew, typical (ps)     131.0      132.2      125.7      132.4
Worst capacitance (fF of 64)     47.2       48.0       46.7       61.9
IR drop (%)                      0.077      0.080      0.078      0.079
Power, workload (mW)             66.8       67.8       66.8       67.8
Utilisation (%)                  51.67      53.56      51.68      53.59
Standard-cell area (um2)         1,303,229  1,443,745  1,304,256  1,445,747
================================ ========== ========== ========== ==========

The worst capacitance is at ``u_matrix0.u_macro/A_DOUT[25]`` on the frozen
level and at ``u_matrix1.u_macro/A_DOUT[26]`` after the ECO, whose second
repair round buffered one SRAM output. The ECO swapped 45,140 instances and
remapped 352, left 0 banned instances of 345,452, and excepted 765 registers
and 3 moved tree buffers from the frozen comparison (272 names).

4. Margins over the spread
==========================

The frozen level's worst setup endpoint is ``u_emitter.duc_i[10]`` from
``u_emitter.u_txid.second_register[0]`` at +0.215 ns, where signoff-8 had
``u_tunnel.u_slots.parity_timestamp[27]`` at +0.228 ns. Its worst hold
endpoint is ``u_bootstrap.captured[1][58]`` from ``u_boot1.rdata[58]`` at
+0.096 ns at the fast corner. The three repair rounds of the frozen level
went as follows (flow figures, both corners, extracted).

=========== ================ ================ ============= =================
Round       Before           After            Hold buffers  Time
=========== ================ ================ ============= =================
1           -1.624 / -0.114  +0.215 / -0.016  284           15 min
2           +0.215 / -0.016  +0.215 / +0.042  321           15 min
3           +0.215 / +0.042  +0.215 / +0.096  17            14 min
=========== ================ ================ ============= =================

Figures are setup / hold in ns. The flow's targets of +0.10 ns setup and
+0.05 ns hold at sign-off are met at both levels by both results. Over the
two results the frozen level's setup moved by 0.013 ns and its hold by
0.002 ns, and the ECO level's setup by
0.038 ns and its hold by 0.001 ns. The ECO level's worst setup endpoint is
``u_scheduler.start_second[31]`` from the divider quotient at +0.194 ns, as
in signoff-8, and its worst hold endpoint ``u_scheduler.product_low[13]``
at +0.103 ns.

The flow's own figure after the ECO's last repair round reads -0.159 ns of
setup, on the path from the ``scan_en`` port to the scan enable of
``u_ring.fifo_entry[5][4]``, where signoff-8's flow read +0.324 ns. The flow
leaves ``scan_en`` free in its session so that hold repair sees the shift
paths, and so times this input at the functional clock. Sign-off holds
``scan_en`` at 0 in ``func`` and at 1 in ``shift`` by case analysis, and the
pin changes only while both clocks run at the 20 MHz shift rate, so the path
is not a functional one. The round's reroute lengthened it, and no later
round repairs it. The same round reads three fanout limits over, on nets
that carry antenna diodes, which sign-off does not count as loads (run
record 22).

5. Own skew figure
==================

The project's clock report gives a skew of 0.539 ns over all core sinks at
the frozen level, against 0.467 ns in signoff-8 and a limit of 0.6 ns. The
latest sink is ``u_tunnel.u_ingress.in_data[62]`` at 2.598 ns and the
earliest an SRAM clock pin at 2.059 ns, so the wider figure comes from the
SRAMs, which now lead the register mean by 0.185 to 0.263 ns, against 0.018
to 0.197 ns in signoff-8. The sign-off figure is 0.414 ns.

6. Release and other runs
=========================

The release runs read the databases of signoff-10 in its clone::

    signoff run signoff/tfe.toml --release -j 4 --out build/signoff/release-tfe
    signoff run signoff/tfe_eco.toml --release -j 4 --out build/signoff/release-eco \
      -D eco=build/tfe_eco -D database=build/tfe_eco/final.odb -D start=build/tfe/final.odb

They ended ``SIGNOFF PASS tfe: 29 passed`` (release-5) and ``SIGNOFF PASS
tfe_eco: 30 passed`` (release-6), with the goals passed and nothing open.
The lock was compared in the project's own checkout with the frozen
configuration (lock-4, PASS). The ECO configuration cannot be read there
without the ECO's build outputs, and the limits it includes are the same
files. CI passed on a clean clone of f48d0be with an empty HOME in
13 min 52 s (ci-13), beside release-6. Before signoff-10, the new bench
passed gatesim on the frozen netlists of signoff-8 (bench-4).

7. Not run
==========

In the sign-off run the lock is not applicable, since the clone has no locked
copy beside it. The release runs note that the kit's extra rules were not
run, since the design has over 10,000 cells. The strict antenna deck was
not run. The cause of the clock tree difference between the two machines was
not isolated, and the flow's ``scan_en`` path after the ECO was not repaired.
