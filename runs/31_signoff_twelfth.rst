##############################################################################
Run signoff-12: make signoff of the mended RTL
##############################################################################

``make signoff`` was started at 06:21 in a clean clone of commit 15cde6e
(the gated design of release 1.1 with the six port defects mended), on this
session's machine at 8 threads a stage. The clone lies outside the
project's parent folder, so sign-off found no locked limits to compare
(``N/A lock``). The lock was compared in the project's checkout instead
(``signoff lock`` passes).

1. Flow
=======

Every stage ran to the GDS. The tree stage cloned the eleven gates into 79
clones, within -0.049 to +0.108 ns of the free registers' mean of
2.458 ns on placement parasitics, and split four bootstrap subtree nets of
16 loads. Detailed routing ended with 0 router markers and 0 antenna
violations after the diode rounds (30, then 3). The flow's own session read,
after the third repair round::

    worst slack max 0.267
    worst slack min 0.055
    Design area 3875587 um^2 52% utilization.

2. Sign-off of the frozen level
===============================

The frozen level ended with 25 checks passed and three failed, DRC and LVS
among the passes (DRC took 3,927 s)::

    SIGNOFF FAIL tfe (not signed off): 25 passed; failed: structure, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  structure    5 of 6 items passed, 25 s
            fail undriven: 10 undriven nets and pins not listed under [[allow]] what = "undriven": clkbuf_0_u_parser.frame_clk.A, clkbuf_0_u_regs.count_clk.A, ...
    FAIL  electrical   17 of 19 items passed, 131 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_guard2.u_macro/A_DIN[58] 0.6111 ns (at most 0.5952)
    FAIL  clocks       14 of 16 items passed, 293 s
            fail slew/func/typ_1p20V_25C: 575.4 ps (at most 150), u_tunnel.u_ingress.in_data[4]$_DFF_P_/CLK; 14 of 10826 pins over
    figures: ... cell_area_um2=1.35e+06 wire_length_um=3.948e+06 power_mw=41.584 ...

The project's clock report on the final database also failed::

    FAIL  core_clk: insertion delay 3.891 ns over 3.0 ns at u_parser.frame[245]$_DFFE_PP_/CLK
    FAIL  core_clk: skew 0.607 ns over 0.6 ns (u_tunnel.u_ingress.in_data[4]$_DFF_P_/CLK to u_parser.frame[245]$_DFFE_PP_/CLK)

Sign-off's power on the workload is 41.584 mW (goal 50.0 mW). Of the
project's own checks, the clock gate proofs, the netlist check of gates,
the scan flush of all 17 chains, the four-state run and the hand-off views
passed. The scan flush's bad case stopped with an error before its
simulation, because its walk from a gate to its flops met an antenna diode
on a gated clock net::

    Error: bad_clock_gate.tcl, 101 bad_clock_gate: gated clock reaches ANTENNA_148 pin A (sg13g2_antennanp)

The walk now passes diodes (f7705c3). Run again on signoff-12's database,
the bad case closes all 79 gates and exactly the 16 core chains fail.

3. Causes and fixes
===================

Undriven nets. Each gate was cloned at the leaf buffers of its own subtree,
and the emptied subtree was removed from its leaves upwards only while a
net had no load. The tree builder's dummy loads (``clkload*`` cells, whose
outputs drive nothing) kept ten subtree roots alive with their gate output
gone. The repair stage then buffered those nets as signals. The tree stage
now removes a subtree whose only loads are dummy loads, and stops on any
net left with loads and no driver (6eb4307). That check, run on
signoff-12's ``6_cts.odb``, stops with::

    cts: 10 undriven nets with loads: u_parser.frame_clk u_regs.count_clk u_scheduler.start_clk ...

Insertion delay. The clone of the fifo gate's eighth leaf group and its
buffer were placed at the centroid of their eight leaf buffers, which lay
in two clusters 300 um apart with an SRAM between them. The legaliser put
the clone and its buffer 219 um apart. On the routed database before repair
(clock report on ``8_route.odb``) its registers arrived at up to 3.809 ns
against a register mean of 2.162 ns::

    insertion, latest         3.809 ns  u_tunnel.u_ingress.fifo_data[3][61]$_DFFE_PP_/CLK
    insertion, earliest       1.873 ns  u_bootstrap.u_resampler.product_3[0][2]$_DFF_P_/CLK
    registers, 99th pct       2.755 ns

The clock padding sets its target from the latest sink, so it then padded
almost every branch by 0.9 to 1.5 ns. Each clone and its buffer are now
placed at the leaf buffer nearest the group's centroid (72f4f56). The
largest distance between a clone and its buffer on the new tree stage is
18.9 um.

Clock-pin slew. Bottom-level tree nets whose driver lies far from its
loads, round an SRAM, left register clock pins with up to 0.672 ns of slew
at the slow corner before repair (nine nets over 0.21 ns). After the clock
padding the repair stage now gives the loads of such a net beyond the
median distance a leaf buffer of their own (f7c7a48). A dry run of that
step on signoff-12's routed database split the nine nets.

The SRAM input slew (0.611 ns at ``u_guard2`` ``A_DIN[58]``, limit
0.595 ns) was not changed, since the next build routes differently.

4. Not done
===========

The ECO level of this build was stopped before it finished, because the
frozen database had to be built again. No release run was made.
