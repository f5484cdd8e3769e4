##############################################################################
Runs signoff-13, route-13 and route-13b: tree stage and repair rounds
##############################################################################

Run signoff-13 built the frozen level again from signoff-12's placement. A
clean clone of 6eb4307 was given signoff-12's stage files up to
``5_place.odb`` with their stamps, so that ``make gds`` ran from the tree
stage on (the stamps of synthesis to placement matched). The clone was
brought to 72f4f56 before its tree stage started, to f7c7a48 before its
repair stage, and to f7705c3 before its sign-off, each time with only
scripts of later stages changed. Its ECO level was stopped at its start,
because it could not end within the session. It is therefore not a clean
``make signoff``, and it is not a release run.

1. Tree and routing
===================

The tree stage found no undriven net. The largest distance between a gate
clone and its buffer fell from 219.2 um to 18.9 um, and the tree stage
read +0.185 ns of setup and +0.031 ns of hold on placement parasitics.
Global routing read +0.095 ns of setup (signoff-12: +0.017 ns), and
detailed routing ended with no marker and no antenna violation.

The repair rounds read, in the flow's own session:

======== ====================== =============== ============ ===========
Round    Sinks before padding   Nets split      Setup (ns)   Hold (ns)
======== ====================== =============== ============ ===========
1        1.816 to 2.802 ns      9               (next round) (next round)
2        1.963 to 2.946 ns      4               +0.063       +0.010
3        2.388 to 2.982 ns      1               +0.338       -0.017
======== ====================== =============== ============ ===========

Signoff-12's first round had started from sinks of 1.873 to 3.809 ns.

2. Sign-off of the frozen level (signoff-13)
============================================

``signoff run --record`` on the result::

    FAIL  slack        37 of 39 items passed, 174 s
            fail hold/func/fast_1p32V_m40C: -0.016805 ns (at least 0), u_boot3.rdata[62]$_DFFE_PP_/Q to u_boot3.rdata[63]$_DFFE_PP_/SCD; 2 of 22494 endpoints miss, by 0.02483 ns in all
    FAIL  clocks       14 of 16 items passed, 514 s
            fail slew/func/typ_1p20V_25C: 421.66 ps (at most 150), u_boot3.rdata[43]$_DFFE_PP_/CLK; 5 of 10826 pins over

    SIGNOFF FAIL tfe (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Structure and electrical, which failed in signoff-12, pass, and so do DRC
(3,833 s) and LVS.

3. Fourth repair round (route-13)
=================================

The third round's own edits (one split net) came before its hold repair,
and its reroute left two scan data inputs at -0.017 ns. A fourth round
that repairs without touching the tree was added to the flow (f5a1c98).
It was run on signoff-13's database in a copy of the build (its third round
renamed ``9_repair_3``), and read +0.338 ns of setup and +0.086 ns of hold
in the flow's session. Sign-off on it, run for the checks that the round
could change (``--only structure,electrical,slack,clocks,power``)::

    PASS  structure    6 of 6 items passed, 25 s
    PASS  electrical   19 of 19 items passed, 153 s
    PASS  slack        39 of 39 items passed, 153 s
    FAIL  clocks       14 of 16 items passed, 295 s
            fail slew/func/typ_1p20V_25C: 421.35 ps (at most 150), u_boot3.rdata[43]$_DFFE_PP_/CLK; 5 of 10826 pins over
    PASS  power        4 of 4 items passed, 312 s
    figures: power_mw=41.101 period_ns=9.645 setup_slack_ns=0.33836 hold_slack_ns=0.086367

Power on the workload is 41.101 mW: clock tree 18.957, registers 20.879,
logic 1.189 and SRAMs 0.076 mW. Port skew is 0.396 ns.

The project's clock report on the same database fails::

    FAIL  core_clk: insertion delay 3.101 ns over 3.0 ns at u_boot3.rdata[59]$_DFFE_PP_/CLK
    FAIL  core_clk: skew 0.748 ns over 0.6 ns (u_guard1.u_macro/A_CLK to u_boot3.rdata[59]$_DFFE_PP_/CLK)

The register mean is 2.686 ns (signoff-11: 2.268 ns) and the SRAM leads are
0.153 to 0.333 ns.

4. Diagnosis
============

Clock-pin slew. Bottom-level nets of the boot SRAMs' read registers have
their driver 400 um from every load, across an SRAM. The split of round 1
moved only the farther half of the loads to a new buffer, so a nearer load
kept the long wire: ``u_boot3.rdata[43]`` read 0.490 ns at the slow corner
and 422 ps at the typical one. Such slew is set by the wire and changes
little between corners, so a threshold of 0.21 ns at the slow corner was
too high. The split now moves every load more than 150 um from its driver
and holds the slow corner to 0.15 ns (b63aec0). A dry run on route-13's
database splits the three nets over 0.15 ns and moves all their loads, and
section 5 gives the result.

Insertion delay and skew. The clock padding sets its target 0.42 ns before
the latest sink, so each late outlier (a slow net's registers, or the
registers behind a split buffer) raises every other branch. Over the three
rounds the earliest sink rose from 1.816 to 2.388 ns and the latest from
2.802 to 2.982 ns, and the fourth round's reroute took it to 3.101 ns. The
cure belongs in the tree stage: a bottom-level driver far from its loads
must be moved to them, or given a buffer there, before the padding sees
their arrival. That has not been done.

5. Two more rounds with the stricter split (route-13b)
=====================================================

The flow of b63aec0 was then applied to route-13's database as two further
rounds in a copy of the build: one with padding and the stricter split (3
nets, every load moved), then one without tree edits. The flow's session
read +0.255 ns of setup and +0.072 ns of hold. Sign-off for the checks that
the rounds could change::

    PASS  structure    6 of 6 items passed, 19 s
    PASS  electrical   19 of 19 items passed, 176 s
    PASS  slack        39 of 39 items passed, 176 s
    PASS  power        4 of 4 items passed, 248 s
    PASS  clocks       16 of 16 items passed, 287 s
    figures: power_mw=41.225 period_ns=9.645 setup_slack_ns=0.25482 hold_slack_ns=0.07209

Clock-pin slew is 74.5 ps and port skew 0.334 ns. Power is 41.225 mW:
clock tree 19.079, registers 20.879, logic 1.190 and SRAMs 0.076 mW.

The project's clock report still fails, by less::

    FAIL  core_clk: insertion delay 3.142 ns over 3.0 ns at u_boot3.rdata[59]$_DFFE_PP_/CLK
    FAIL  core_clk: skew 0.611 ns over 0.6 ns (u_boot3.rdata[29]$_DFFE_PP_/CLK to u_boot3.rdata[59]$_DFFE_PP_/CLK)

The register mean is 2.791 ns and the SRAM leads 0.088 to 0.192 ns. Each
padded round raised the mean (2.268 ns in signoff-11), as the diagnosis
above expects.

6. Not done
===========

DRC, LVS and the other checks were not run on route-13's or route-13b's
databases, and the ECO level was not built from either. route-13b applies
the committed flow's repair step as extra rounds on an already padded
database, so a build of that flow from the repair stage may differ.
