##############################################################################
Climate-TFE late kit ECO
##############################################################################

.. sectnum::
   :suffix: .

==============================================================================
Design
==============================================================================

The hard level ``tfe`` (top ``climate_tfe``) was frozen and routed in the
installed IHP SG13G2 kit. The foundry's late release bans some standard cells
and raises wire capacitance, so the frozen routed database is carried through
it by an ECO. The ECO is a script on that database. The RTL, the constraints
and the frozen design's flow scripts are unchanged, so ``make`` still rebuilds
the frozen database, and ``make eco`` then builds the ECO database from it.
The outline (die 3,354.24 x 2,245.32 um, core 3,334.08 x 2,222.64 um), the
SRAMs and the pins stay where they are.

The ECO changes the design in four ways. Every banned instance is swapped in
place for the next allowed drive, every ``sg13g2_a221oi_1`` is remapped to
two cells, three register clock tree buffers are moved across the parity SRAM
to their loads, and the repair steps add buffers and hold cells from the
allowed set. Each is described below, and `Changes`_ counts them.

==============================================================================
Late kit
==============================================================================

The late kit is derived by ``eco/derive_kit.py`` from the installed platform
into ``build/eco_kit`` (``make eco-kit``). Nothing of it is kept in the
repository. The rules are listed below.

=========================== ==================================================
Rule                        Derivation
=========================== ==================================================
Lowest drive banned         In every logic family whose cells differ only in
                            drive (same pins and Liberty functions), the
                            lowest drive is banned and replaced by the next.
Delay cells                 Every delay cell but the largest,
                            ``sg13g2_dlygate4sd3_1``, is banned.
Five-input AOI              ``sg13g2_a221oi_1`` is banned. It has no other
                            drive and is remapped (see `Remap of the
                            five-input AOI`_).
Router layer RC             Every capacitance of the platform's ``setRC.tcl``
                            (Metal1 to Metal5 and the wire averages) is
                            multiplied by 1.12.
Extraction rules            The coupling and fringe capacitance of every
                            table of ``IHP_rcx_patterns.rules`` (all seven
                            layers) is multiplied by 1.12. Resistance tables
                            are unchanged.
=========================== ==================================================

The script stops with an error if a family cannot be classified, if its drives
differ in function, if a replacement differs in pins, or if it finds no
capacitance to scale on a routing layer. Physical cells (fill, decap, antenna
diode, bus holder) are never banned.

The derived rules file keeps the name ``IHP_rcx_patterns.rules``. Sign-off
applies the kit's RC spread (1.12 at the slow corner, 0.88 at the fast corner)
only to rules of that name, so the late design is judged at 1.12 times the
frozen design's capacitance at every corner.

The 26 banned cells are listed below with their replacements, the area of
the banned cell and the growth of the swap, from the kit's LEF. The last
column gives the instances swapped in the run named at its head, as the
swap step printed them. A cell that the frozen design does not use shows 0.

==================== ============================= ========== ====== ==========
Banned cell          Replacement                   Area (um2) Growth signoff-8
==================== ============================= ========== ====== ==========
sg13g2_a21o_1        sg13g2_a21o_2                 12.70      14%    741
sg13g2_a21oi_1       sg13g2_a21oi_2                9.07       60%    4,522
sg13g2_a221oi_1      sg13g2_a22oi_1 and            14.52      62%    352
                     sg13g2_nor2b_2 (remap)
sg13g2_and2_1        sg13g2_and2_2                 9.07       20%    414
sg13g2_and3_1        sg13g2_and3_2                 12.70      0%     0
sg13g2_and4_1        sg13g2_and4_2                 14.52      12%    21
sg13g2_buf_1         sg13g2_buf_2                  7.26       25%    7,115
sg13g2_dfrbp_1       sg13g2_dfrbp_2                52.62      3%     0
sg13g2_dfrbpq_1      sg13g2_dfrbpq_2               48.99      4%     0
sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1          14.52      12%    0
sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1          14.52      12%    0
sg13g2_ebufn_2       sg13g2_ebufn_4                18.14      50%    0
sg13g2_einvn_2       sg13g2_einvn_4                16.33      44%    0
sg13g2_inv_1         sg13g2_inv_2                  5.44       33%    4,854
sg13g2_mux2_1        sg13g2_mux2_2                 18.14      10%    1,493
sg13g2_nand2_1       sg13g2_nand2_2                7.26       50%    9,079
sg13g2_nand2b_1      sg13g2_nand2b_2               9.07       60%    779
sg13g2_nor2_1        sg13g2_nor2_2                 7.26       50%    4,051
sg13g2_nor2b_1       sg13g2_nor2b_2                9.07       40%    715
sg13g2_nor3_1        sg13g2_nor3_2                 9.07       80%    419
sg13g2_nor4_1        sg13g2_nor4_2                 10.89      100%   175
sg13g2_or2_1         sg13g2_or2_2                  9.07       20%    37
sg13g2_or3_1         sg13g2_or3_2                  12.70      14%    3
sg13g2_or4_1         sg13g2_or4_2                  14.52      12%    5
sg13g2_sdfrbp_1      sg13g2_sdfrbp_2               68.95      5%     0
sg13g2_sdfrbpq_1     sg13g2_sdfrbpq_2              63.50      3%     10,720
All swapped cells                                                    45,143
All banned cells                                                     45,495
==================== ============================= ========== ====== ==========

The placement density limit of 0.6 in the frozen design leaves room for the
growth, since a bin at 0.6 can absorb an average growth of 67%. In run
signoff-8 the standard-cell area grew by 10.8% through the swaps and the
repair together.

==============================================================================
Remap of the five-input AOI
==============================================================================

``sg13g2_a221oi_1`` computes Y = !((A1 A2) + (B1 B2) + C1). It is replaced by
``sg13g2_a22oi_1``, whose output is !((A1 A2) + (B1 B2)), feeding
``sg13g2_nor2b_2``, whose output is !(A + !B_N). The connections are listed
below.

================= ======== ================================================
Cell              Pin      Net
================= ======== ================================================
sg13g2_a22oi_1    A1 A2    the original A1 and A2
                  B1 B2    the original B1 and B2
                  Y        new net ``NAME_sum``
sg13g2_nor2b_2    A        the original C1
                  B_N      ``NAME_sum``
                  Y        the original output net
================= ======== ================================================

``derive_kit.py`` finds this connection from the cells' Liberty functions,
checks all 32 input rows, and requires that exactly one connection of the two
cells matches. It then proves the same pair with a Yosys miter on the Liberty
models. The new cells are named ``NAME_aoi`` and ``NAME_nor``, where NAME is
the removed instance, and the first takes its place with the second to its
right until legalisation settles both. The remap is the only logic change of
the ECO.

==============================================================================
ECO stage
==============================================================================

Steps
-----

The ECO runs in three steps on ``build/tfe/final.odb``, each in its own
OpenROAD session with the late router RC and every banned cell set dont_use,
and each writing its own database so that a change reruns only the steps
after it. The steps are listed below.

================ ============================ =================================
Step             Script                       Database
================ ============================ =================================
Swap and repair  ``eco/eco.tcl``              ``eco_grt.odb``
Routing          ``eco/eco_route.tcl``        ``eco_route.odb``
Final repair,    ``flow/route_extract.tcl``,  ``eco_repair.odb``, then
two rounds       ``eco/repair.tcl`` around    ``final.odb``, ``final.def``,
                 ``flow/route_repair.tcl``    ``final.v``
================ ============================ =================================

``eco.tcl`` extracts the frozen design with the late rules and times it on
those parasitics (timing before). It removes the clock pads that the late
rules no longer need (see `Clock pads`_), removes the fill, swaps every
banned instance in place, remaps every ``sg13g2_a221oi_1`` and legalises.
It then moves the register tree buffers that the tree builder placed across
an SRAM from most of their loads, and gives the far loads of the nets that
still go round an SRAM a repeater (see `Tree nets across an SRAM`_). It
repairs slew, capacitance, setup and hold on placement estimates with
allowed cells, destroys every signal wire and routes the whole design
globally. ``eco_route.tcl`` places the fill and routes in detail, with up to
three antenna rounds, each with the fill taken out so that the diodes find
free sites. The final repair is the frozen flow's own repair stage, run
through ``eco/repair.tcl`` with the late rules and the banned cells: the
routed design is extracted in a session of its own, capture clocks are
padded where setup needs it (see `Useful skew`_), the design is repaired on
those parasitics, and only the changed nets are routed again. The rerouting
leaves a few new misses, so a second round follows on a fresh extraction.
``final.odb`` is written only from a clean route.

Every net is routed afresh in the second step, because the swap changes the
pins of about 69,000 of the 73,000 nets. Where old wires were kept beside
rerouted nets, the detailed router failed its connectivity check (DRT-0206),
and with incremental global routing it started from 114,207 violations
against 24,461 in the frozen run. Extraction in the same session as a routing
step rewrote the wires, dropped the router's patches and made the router stop
on wires it read as non-orthogonal (DRT-1010), so extraction always runs in a
session that does not write the database.

Placement
---------

Each legalisation in ``eco.tcl`` locks the cells whose master the ECO has
not changed, so only the cells listed below move. Unlocked, the legaliser
also flipped clock buffers to the row orientation, which the frozen clock
tree check reports.

=============================== ==============================================
Cells that move                 Reason
=============================== ==============================================
Swapped cells                   The next drive is wider and must find free
                                sites beside the old footprint.
Remapped pairs                  Two cells replace one, the second placed to
                                the right of the first.
Moved tree buffers              Placed at the centroid of their loads across
                                the SRAM, then legalised.
Repair cells                    Buffers, resized cells and hold cells of the
                                repair steps.
=============================== ==============================================

SRAMs, pins and the clock cells that the ECO does not move keep the frozen
placement.

Clock pads
----------

The frozen flow pads early subtrees of the register tree until every
register is within 0.42 ns of the latest sink, and the latest sinks are
those behind tree nets routed round an SRAM. Under the late rules such a
net gains more delay than the rest of the tree, so some of the pads it
justified push registers later than they need to be. ``eco.tcl`` walks the
register tree from its root on the late-rule extraction and removes a pad
where every register below it still arrives at or after the register mean
without it, counting the pads already removed above it, and where no SRAM
clock pin lies below it. The pads removed are written to
``build/tfe_eco/reports/eco_clock_pads.txt``.

Tree nets across an SRAM
------------------------

An SRAM blocks Metal1 to Metal4, and Metal5 runs horizontally, so a clock
net whose driver and loads lie on opposite sides of an SRAM, within its
width, is routed round the SRAM's end. The tree builder balances on
placement estimates, which don't see that detour, and the frozen flow's
padding brings the rest of the tree within the skew target of the subtrees
behind such nets. Under the late rules these long nets gain more delay than
the rest of the tree. In route-14's ECO the ingress port registers north of
the parity SRAM arrived 0.603 ns after the register mean, against the port
skew limit of 0.5 ns. The net of ``clkbuf_5_10_0_core_clk_regs`` went round
the SRAM to three moved buffers and reached them with 0.65 ns of slew, and
``clkbuf_7_42__f_core_clk_regs`` kept two of its six loads across the SRAM.

``eco.tcl`` walks the register tree from the deepest level up and judges
each net whose loads lie partly across an SRAM, where the way round the
SRAM's nearer free end is longer than the direct way by more than
``ECO_MOVE_DETOUR`` (500 um):

* When more than half of its loads lie across, the driver is moved to the
  centroid of those loads, clear of the SRAM's halo, and is legalised with
  the other cells of the start held in place. Because the deepest level
  goes first, a driver whose loads have all moved follows them.
* The loads of a moved driver that lie on its own side are given a copy of
  the driver (``eco_clock_split_N``) in its old place, on the same input
  net, so that their clock keeps the frozen path.
* When half or fewer lie across, the driver stays and those loads get a
  repeater (``ECO_CLOCK_REPEATER``, sg13g2_buf_16) at the SRAM's free end,
  halfway up its side.
* The moved buffers of a net whose own driver stayed are driven through
  such a repeater too.

The moves and repeaters are written to
``build/tfe_eco/reports/eco_clock_moves.txt`` and join the ECO's list of
changed clock cells. The effect of each form was judged on global-route
estimates of route-14's ECO, as the largest distance of a port register's
clock arrival from the register mean (sign-off read 0.603 ns for the first
row):

=============================================== ==========================
Register tree in the ECO                        Port registers from mean
=============================================== ==========================
Buffers moved, as in release 1.0                0.634 ns
No buffer moved                                 1.175 ns
Only buffers with every load across moved       0.972 ns
Moved, repeaters above moved buffers only       0.778 ns
Moved, repeaters for every net across, pads     0.445 ns
removed
=============================================== ==========================

The fourth row left ``clkbuf_7_42__f_core_clk_regs`` without a repeater,
and the global route gave that net 0.413 pF against 0.274 pF in the first
row, so its two loads across the SRAM came latest.

Without the copy, the moved buffer's net goes back round the SRAM to the
loads left behind, and their registers come last. In the release 1.1 ECO
these are ``clkbuf_7_72__f_core_clk_regs``'s two other loads, above the
emitter's ``boot_left`` registers and the guard2 read registers. Their late
capture clock also draws delay cells into the ``boot_left`` paths at the
first hold repair (run record "Run signoff-16").

Useful skew
-----------

Under the late kit the scheduler's divider feeds ``start_second`` through a
chain of about 60 gates. In route-14's ECO the second repair round left
-0.180 ns on it, and the first -0.361 ns. Sizing can't shorten such a
chain, and the resizer's own estimate after its changes read +0.2 ns where
the routed design had -0.18 ns (run eco-15a). Before the setup repair of
each round, on the extracted parasitics, ``eco/repair.tcl`` therefore finds
the capture leaf buffer of every register below the setup margin
(``ROUTE_SETUP_MARGIN``, 0.2 ns) and pads it with the frozen flow's delay
buffers, by no more than the setup slack of the paths that the leaf's
registers launch, less the margin. A padded leaf's registers come no later
than ``ECO_SKEW_ROOM`` (0.25 ns) past the register mean, or the latest
register where that is later, so that the port skew does not grow. They
also come no later than ``ECO_SKEW_LIMIT`` (0.55 ns) after the earliest
sink, SRAM clock pins included, which leaves 0.05 ns of the skew target for
the routing of the pads. The repair of hold follows. The leaves
padded are written to ``eco_useful_skew_ROUND.txt`` and the pads to
``eco_useful_skew_pads_ROUND.txt`` in ``build/tfe_eco/reports``.

Resizer route errors
--------------------

In route-14's ECO repair_timing stopped with RSZ-0074 in the second round,
where the resizer builds a net's buffer tree from its global route and the
tree missed a load. It met one divider net after another: with each net and
its cells set dont_touch it stopped on the next, ten times (run eco-15a), and
repaired on placement estimates, whose Steiner trees avoid the error, it
reached no better than without rebuffering. After RSZ-0074,
``eco/repair.tcl`` runs the repair again without rebuffering.

Hold repair
-----------

Hold is repaired in ``eco.tcl`` on placement estimates and in both rounds of
the final repair on extracted parasitics, with buffers and
``sg13g2_dlygate4sd3_1`` only, since the late kit bans every smaller delay
cell. In the final repair the SRAM inputs are repaired against a larger hold
uncertainty at the SRAM clock pins, as in the frozen flow, because each round
routes the SRAM nets again.

==============================================================================
Changes
==============================================================================

The changes that the ECO made in run signoff-16 are counted below, from the
step logs and reports of that run.

========================================== ===================================
Change                                     signoff-16
========================================== ===================================
Banned instances in the frozen database    45,417
Instances swapped to the next drive        45,062
``sg13g2_a221oi_1`` remapped               355, into 710 cells
Registers behind the remapped cells        522
Cells moved by the first legalisation      23,300, by at most 52.9 um
Clock pads removed                         0
Register tree buffers moved                2, by up to 1,270 um
Copies left for their other loads          1
Clock repeaters added                      4
Clock pads for useful skew                 20, ahead of 14 capture leaves,
                                           all in the first repair round
Antenna buffers                            3, 2 in the first repair round
                                           and 1 in the second
Hold buffers added                         2,613 (2,520 before routing, 90
                                           in the first repair round, 3 in
                                           the second)
Banned instances left                      0 of 345,809 instances
========================================== ===================================

==============================================================================
Frozen design
==============================================================================

The ECO's sign-off configuration ``signoff/tfe_eco.toml`` includes the same
limits as the frozen design and compares the ECO database with
``build/tfe/final.odb``. The items that are kept are listed below.

============= ================================================================
Item          Held
============= ================================================================
ports         the same ports and directions
pins          the same pin shapes
pin_order     the same pins in the same order on each edge
outline       the same die and core
logic         the same logic up to sizes and buffers, except the registers
              in the except list
clock_tree    the same clock cells in the same places, driving the same sinks,
              except the buffers in the except list
============= ================================================================

Placement is not among the kept items, since the swapped cells and the
repair's cells are moved by legalisation (see `Placement`_).

The except list holds two kinds of names, listed below with their reasons as
the configuration states them.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Exception
     - Item
     - Reason
   * - Registers behind the remapped cells
     - logic
     - Each ``sg13g2_a221oi_1``, banned with no other drive, is remapped to
       ``sg13g2_a22oi_1`` feeding ``sg13g2_nor2b_2``. These registers see
       other gates of the same function, which the equivalence check proves.
   * - Moved register tree buffers
     - clock_tree
     - Placed by the tree builder across an SRAM from most of their loads,
       they are moved to those loads, since under the late rules their nets
       round the SRAM put the tunnel ingress registers past the skew target.

The logic comparison follows the gate functions in front of each register,
so it reports the registers behind the remapped cells and not the cells
themselves. ``eco.tcl`` writes the registers to
``build/tfe_eco/reports/eco_frozen_except.txt``, a bus named whole where
every bit changed, and appends the removed pads, the moved buffers, their
copies and the repeaters. Each repair round lists its useful-skew pads, and
``eco/clock_loads.py`` adds every clock cell whose driver one of those
cells took or left, found from the start and final databases.
``eco/frozen_except.py`` turns the lists into
``build/tfe_eco/frozen_except.toml`` and stops if a name appears twice, and
the configuration includes that file, so the list follows the frozen
netlist of each build. In run signoff-16 the list held 308 names: 262 for
the 522 registers, the 2 moved buffers, 1 copy and 4 repeaters, 20 pads
and 19 clock cells with a new driver.

==============================================================================
Checks
==============================================================================

The checks of the ECO are listed below.

======================== =====================================================
Check                    Pass condition
======================== =====================================================
``make eco-check``       ``eco/check_banned.py`` counts banned instances. It
                         must fail on the frozen database and find none in
                         the ECO database. ``eco/check_names.py`` finds no
                         net named as an instance.
Remap proof              Truth table and Yosys miter in ``derive_kit.py``.
Sign-off, equiv          The ECO netlist is equivalent to the synthesised
                         netlist, in functional mode.
Sign-off, frozen         The items and exceptions of `Frozen design`_.
Sign-off, all other      Every check of the frozen design, on the same
                         limits, with the late extraction rules.
``make eco-scripts``     The project's clock report, utilisation check and
                         scan shift simulation on the ECO database, under
                         the late rules.
======================== =====================================================

==============================================================================
Figures
==============================================================================

The ECO was last run in run signoff-16 at commit 1cd3e73, on the frozen
database of run signoff-15 (release 1.1), whose frozen level was signed off
at commit 8d55290 and again, with the same figures, at 1cd3e73. The figures
of both levels are listed below beside those of release 1.0 (run
signoff-10, commit f48d0be), each column headed by the run that gave it.
The ECO is judged with the late rules.

================================ =========== =========== =========== =========== ======================
Figure                           Frozen,     ECO,        Frozen,     ECO,        Limit
                                 signoff-15  signoff-16  signoff-10  signoff-10
================================ =========== =========== =========== =========== ======================
Sign-off verdict                 PASS, 28    PASS, 29    PASS, 28    PASS, 29    SIGNOFF PASS
                                 checks      checks      checks      checks
Setup slack, worst (ns)          +0.329      +0.081      +0.215      +0.194      >= 0
Hold slack, worst (ns)           +0.0997     +0.0998     +0.096      +0.103      >= 0
Clock skew, sign-off (ns)        0.396       0.528       0.414       0.337
Clock skew, own report (ns)      0.510       0.573       0.539       0.422       <= 0.6
Latest sink, own report (ns)     2.519       2.738       2.598       2.609       <= 3.0
SRAM clock lead (ns)             0.062 to    0.023 to    0.185 to    0.143 to    about 0.2
                                 0.258       0.215       0.263       0.229
Port skew (ns)                   0.250       0.342       0.267       0.173       <= 0.5
Clock-pin slew, typical (ps)     63.7        64.0        131.0       132.2       <= 150
IR drop (%)                      0.086       0.094       0.077       0.080       <= 3
Power, workload (mW)             39.7        41.0        66.8        67.8        <= 50.0 (goal, 1.1)
Standard-cell area (um2)         1,322,491   1,506,141   1,303,229   1,443,745
Utilisation, routed (%)          51.93       54.41       51.67       53.56
Die area (um2)                   7,531,342   7,531,342   7,531,342   7,531,342   7,531,000 to 7,531,700
Banned instances                 45,417      0           45,492      0           0 after the ECO
DRC, LVS                         clean       clean       clean       clean       clean
================================ =========== =========== =========== =========== ======================

The SRAM clock lead is counted from the SRAM clock pin to the mean arrival
at the registers, in the project's clock report. The lead serves the read
path, whose data leave the SRAM after its clock. The own report's skew of
the ECO level runs from the guard2 SRAM clock pin (2.165 ns) to a tunnel
ingress register behind the repeater at the parity SRAM (2.738 ns).

The worst capacitance after the ECO of signoff-16 is 51.7 fF, at
``u_parity.u_macro/A_DOUT[5]``, against the limit of 64 fF. The repair
buffers SRAM outputs over 48 fF before its last reroute, and an output whose
net that reroute loads more is judged only by the limit check after it. In
signoff-8 that left 61.9 fF at ``u_matrix0.u_macro/A_DOUT[25]``, a net traced
in the databases of that run. It runs from the SRAM pin to one NAND2 input, about
216 um in every ECO step, and the flow's extraction before the second repair
round gave it 30.9 fF of wire at the slow corner, so it was not buffered.
That round's reroute moved its 173 um run on Metal3 from y = 1,856.40 um to
runs at y = 1,854.30 and 1,853.04 um, and changed its length by 2.5 um only;
the extracted wire capacitance rose to 56.4 fF, as in sign-off's extraction.
The load follows the neighbours of the track that the last reroute picks, so
a threshold judged on the route before it does not bound it.

The timing along the ECO's steps in signoff-16 is listed below. Setup and
hold are the worst slacks over both corners of one flow session, in ns,
except in the last row, which gives the sign-off command's figures.

=========================== ==================== ================ ==============
Stage, signoff-16           Parasitics           Setup            Hold
=========================== ==================== ================ ==============
Frozen, late rules          extraction           -0.372           +0.092
Swapped                     placement estimate   -1.145           -0.611
Repaired                    placement estimate   -0.044           +0.049
Globally routed             global route         -0.544           +0.015
Routed                      extraction           -0.210           +0.036
First repair round          extraction           -0.028           +0.096
Second repair round         extraction           +0.081           +0.100
Sign-off, late rules        extraction           +0.081           +0.0998
=========================== ==================== ================ ==============

The flow times ``scan_en`` under a set_max_delay, because it leaves
``scan_en`` free for hold repair. In run signoff-6 the second round read
-0.069 ns on such a path, into the scan enables of the ring FIFO registers.
Sign-off holds ``scan_en`` at 0 in the func mode and times it at 20 MHz in
the shift mode, and passes both.
