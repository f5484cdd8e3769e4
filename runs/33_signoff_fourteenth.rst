##############################################################################
Run signoff-14: tree trials, the slow-net move and sign-off of release 1.1
##############################################################################

Run signoff-14 is the frozen level of release 1.1 built from an empty
build folder in a clean clone, at 8 threads a stage on this session's
machine. Synthesis to placement ran at d0b3335. The clone was then moved to
the tree stage trials 031c159 and 17cc503 below, whose builds were stopped,
and last to 41d5067, where ``make gds`` rebuilt every stage from the clock
tree on. The stamps of
synthesis to placement matched at every commit, and ``5_place.odb`` is
equal byte for byte to signoff-12's and signoff-13's.

Run route-14 applied the repair stage of 41d5067 to signoff-13's stage
files up to ``8_route.odb``, copied with their stamps into another clean
clone of 41d5067, so that its results came an hour earlier. The tree stage
of 41d5067 is that of signoff-13, and signoff-14's ``6_cts.odb`` and
``7_grt.odb`` are equal byte for byte to signoff-13's.

1. Tree stage trials
====================

Run signoff-13's own clock report failed by outliers: the read registers
of the boot SRAMs hang on bottom-level nets whose driver sits across an
SRAM from them. Two changes to the tree stage were built through detailed
routing from signoff-14's placement (1baa33c in a copy of the build) and
judged on extracted parasitics at the slow corner, before any padding:

=========== ============================================= ============ ===============
Commit      Tree stage                                    Latest sink  Registers over
                                                                       2.6 ns
=========== ============================================= ============ ===============
(13)        signoff-13's tree                             2.802 ns     78
17cc503     a buffer for the loads of a bottom-level net  3.037 ns     88
            more than 400 um from its driver
1baa33c     as 17cc503, with loads behind an SRAM counted 2.988 ns     263
            as far, and a second buffer beside the SRAM
=========== ============================================= ============ ===============

On placement estimates 17cc503 had looked better (latest register 2.942 to
2.835 ns, 99th percentile 2.792 to 2.740 ns). The first form of it,
031c159, also buffered nets of the macro tree and left boot2's SRAM pin at
2.910 ns, 0.45 ns behind the register mean. The estimates do not see the
routes round the SRAMs, and each buffer adds a stage to the subtree below
it. All of them were taken out again (6c72639), and the tree stage of
41d5067 is signoff-13's.

2. Slow clock nets in the repair stage
======================================

The cause of signoff-13's late outliers was the repair stage's split of
slow clock nets. The tree builder hangs a few registers straight on long
level nets whose other loads are leaf buffers. The split gave the far loads
of such a net, leaf buffers included, a buffer of their own, which added a
stage to whole leaf subtrees. The padding then followed the new latest
sink, and later rounds split the new nets again::

    signoff-13  round 1  sinks 1.816 to 2.802 ns, 9 nets split
                round 2  sinks 1.963 to 2.946 ns, 4 nets split
                round 3  sinks 2.388 to 2.982 ns, 1 net split

In 41d5067 a slow register pin moves to the nearest leaf buffer of its own
net that has room for it within 150 um, and arrives with that leaf's
registers. Only pins with no such leaf get a buffer, one per group of
nearby pins. route-14's rounds::

    route-14    round 1  sinks 1.816 to 2.802 ns, 8 pins moved to leaf buffers, 6 buffers added
                round 2  sinks 1.963 to 2.758 ns, nothing to move
                round 3  sinks 2.209 to 2.758 ns, nothing to move
                round 4  no tree edits; setup +0.251 ns, hold +0.100 ns

The project's clock report on route-14's final database passes::

    insertion, latest         2.758 ns  u_boot3.rdata[43]$_DFFE_PP_/CLK
    insertion, earliest       2.209 ns  u_guard1.u_macro/A_CLK
    register mean             2.487 ns
    skew                      0.548 ns  limit 0.6
    PASSED

The SRAM leads are 0.067 to 0.278 ns before the register mean.

3. Equal databases
==================

signoff-14 ran the same repair stage on the same ``8_route.odb`` (equal
byte for byte to signoff-13's) and reached the same figures in every
round. Its ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` are
equal byte for byte to route-14's, and so are the ``1_synth.v`` files.
Every file that sign-off reads is therefore the same in both builds, and
the sign-off below, run in route-14's clone, judges signoff-14's
databases.

4. Sign-off of the frozen level
===============================

``signoff run signoff/tfe.toml -j 6 --record`` (from ``make
signoff-frozen``) ended::

    SIGNOFF PASS tfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

DRC took 5,476 s beside the ECO build and signoff-14's repair rounds, LVS
1,578 s. The clone lies outside
the project's parent folder, so the lock was not compared there. The
figures it wrote to ``runs/signoff.csv`` are listed below.

====================================== ======================================
Figure                                 signoff-14
====================================== ======================================
Setup, slow corner                     +0.252 ns
Hold, fast corner                      +0.100 ns
Power on the workload                  40.875 mW
Clock tree, registers, logic, SRAMs    18.757, 20.877, 1.165, 0.076 mW
Skew over the registers (sign-off)     0.421 ns
Port skew                              0.262 ns
Clock-pin slew, typical                62.9 ps
Static IR drop                         0.085% (1.016 mV)
Utilisation                            52.03%
Lines, branches                        98.0%, 95.4%
Mutants, control mutants               27 of 30, 19 of 20
DRC, router markers                    0, 0
====================================== ======================================

The project's own checks were run by ``make signoff-scripts
signoff-scripts-fail four-state four-state-fail handoff handoff-fails`` in
signoff-14's clone: the clock report (2.758 ns, 0.548 ns), utilisation
(52.03%) and scan shift simulation (17 chains flushed) pass, every bad case
is rejected, the four-state run passes, and every hand-off view check
passes. In route-14's clone the scan shift simulation had failed for want
of the chain report, which the placement stage writes and which was not
copied with the stage files.

The release bars were then applied to the same databases, in the same
clone brought to 12d83a1 (only the pending list changed), with ``signoff
run signoff/tfe.toml --release``::

    SIGNOFF PASS tfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

DRC took 1,346 s in that run, beside the own checks of signoff-14, the
trials of section 5 and a CI run.

5. The ECO level
================

The ECO was built from route-14's frozen database in the same ``make``
and stopped in its second repair round::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_173497_/Y'
    and net '_094476_' at grid (1306800, 1062000): found route to 1 pins, expected 2

The net has three pins within 15 um, and the resizer's tree from its
global route reaches one of the two loads. One load, ``rebuffer37763``,
was put in by the first round and has its input pin at x = 1,303.227 um,
0.027 um inside the global routing cell that starts at 1,303.2 um. Which
load the tree misses was not found. Two scripted trials on the first
round's database gave the same error at the same net: global routing run
again before the round, and guide boxes added on every pin's cell. Moving
that buffer by a site was not tried, since the sites on both sides are
taken. The first round had ended at -0.361 ns of setup, so the second
round cannot be left out.

The ECO's rounds now run the frozen flow's repair stage through
``eco/repair.tcl`` (e0e5c41), which the frozen level does not use. Setting
the net dont_touch (4c8458e, 0a5cd17) met a second such net in the same
column of routing cells and then stopped a pin swap on the first
(ODB-0372). After RSZ-0074 the wrapper repairs again without rebuffering,
the move that builds those trees. The second round then ran to its end
(the first round's database was touched so that ``make`` kept it, since
the wrapper changes nothing where RSZ-0074 does not occur), but the path
through ``_173497_`` is the one that needed the rebuffering::

    route repair after: setup -0.180 ns, hold 0.101 ns, 8 electrical violations
    Startpoint: u_scheduler.u_divider.quotient[2]$_DFFE_PP_
    Endpoint: u_scheduler.start_second[30]$_DFFE_PP_

``signoff run signoff/tfe_eco.toml`` on that database (``make
eco-signoff``) fails electrical, slack and clocks::

    FAIL  electrical   13 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_guard2.u_macro/A_DIN[58] 0.6335 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst hold39079/X 337 fF (at most 300)
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.1798 ns (at least 0), u_scheduler.u_divider.quotient[2]$_DFFE_PP_/Q to u_scheduler.start_second[30]$_DFFE_PP_/D; 4 of 22500 endpoints miss
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.60274 ns (at most 0.5), u_tunnel.u_ingress.in_data[58]$_DFF_P_/CLK at 3.077, mean 2.475; 25 of 294 port registers over

Design, size, structure, bench, placement, antenna, crossings, coverage,
equivalence, parasitics, corners, grid, frozen, exceptions, constraints,
SDC, macros, routing, power, LVS, gate simulation, IR drop and RTL checks
pass. DRC and the mutant run had not ended at 17:15, when the run was
stopped for the end of the session, so it has no verdict line and its
power figure was not read. The ECO's own checks and hand-off views were
not run.

The ECO level of release 1.1 is therefore not signed off. Besides the path
that lost its rebuffering, the late rules leave an SRAM input slew and two
hold buffers over their limits and the ingress port registers 0.603 ns
from the mean (the frozen level: 0.262 ns), which the ECO's repair and its
moves of tree buffers do not yet handle for the gated tree.

6. CI
=====

CI (``.ci/run``, clean clone of bb0c693, empty HOME) passes in 16 min
58 s (ci-16). A first attempt that cleared the whole environment with
``env -i`` stopped at the four-state run for want of ``PDK_ROOT``, which
the machine sets and CI keeps.

7. Not done
===========

A sign-off of the ECO level of release 1.1, its own checks and its hand-off
views. ``make signoff`` was not run as one command: signoff-14's stages were made by ``make place``,
``make gds`` and the targets above, in one clean clone.
