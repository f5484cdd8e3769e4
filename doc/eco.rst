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
Outline, macros and pins stay where they are.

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
                            drive and is remapped (section 3).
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

The 26 banned cells are listed below with their replacements and the number
of instances in the placed frozen design (72,476 instances, 45,381 of them
banned). Cells with no instance are left out.

=================== ======================= ========= ========== ===========
Banned cell         Replacement             Instances Area (um2) Growth
=================== ======================= ========= ========== ===========
sg13g2_sdfrbpq_1    sg13g2_sdfrbpq_2        10,731    63.50      3%
sg13g2_nand2_1      sg13g2_nand2_2          9,010     7.26       50%
sg13g2_buf_1        sg13g2_buf_2            7,333     7.26       25%
sg13g2_inv_1        sg13g2_inv_2            4,701     5.44       33%
sg13g2_a21oi_1      sg13g2_a21oi_2          4,494     9.07       60%
sg13g2_nor2_1       sg13g2_nor2_2           4,007     7.26       50%
sg13g2_mux2_1       sg13g2_mux2_2           1,502     18.14      10%
sg13g2_nor2b_1      sg13g2_nor2b_2          768       9.07       40%
sg13g2_a21o_1       sg13g2_a21o_2           747       12.70      14%
sg13g2_nand2b_1     sg13g2_nand2b_2         723       9.07       60%
sg13g2_nor3_1       sg13g2_nor3_2           461       9.07       80%
sg13g2_and2_1       sg13g2_and2_2           388       9.07       20%
sg13g2_a221oi_1     remapped (section 3)    288       14.52      62%
sg13g2_nor4_1       sg13g2_nor4_2           167       10.89      100%
sg13g2_or2_1        sg13g2_or2_2            39        9.07       20%
sg13g2_and4_1       sg13g2_and4_2           15        14.52      12%
sg13g2_or3_1        sg13g2_or3_2            5         12.70      14%
sg13g2_or4_1        sg13g2_or4_2            2         14.52      12%
=================== ======================= ========= ========== ===========

The other banned cells (``and3_1``, ``dfrbp_1``, ``dfrbpq_1``, ``ebufn_2``,
``einvn_2``, ``sdfrbp_1``, ``dlygate4sd1_1``, ``dlygate4sd2_1``) are not used.
The swaps add 132,400 um2 of standard-cell area (10.8%), which the placement
density limit of 0.6 leaves room for.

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
the removed instance.

==============================================================================
ECO stage
==============================================================================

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
two rounds       ``flow/route_repair.tcl``    ``final.odb``, ``final.def``,
                                              ``final.v``
================ ============================ =================================

``eco.tcl`` extracts the frozen design with the late rules (timing before),
removes the fill, swaps every banned instance in place, remaps every
``sg13g2_a221oi_1`` and legalises with the unchanged cells locked, so that
only grown and new cells move. It then moves the register tree buffers that
the tree builder placed across an SRAM from most of their loads (section 4.1).
It repairs slew, capacitance, setup and hold on
placement estimates with allowed cells (hold only with buffers and
``sg13g2_dlygate4sd3_1``), destroys every signal wire and routes the whole
design globally. ``eco_route.tcl`` places the fill and routes in detail, with
up to three antenna rounds, each with the fill taken out so that the diodes
find free sites. The final repair is the frozen flow's own repair stage, run
with the late rules and the banned cells: the routed design is extracted in a
session of its own, repaired on those parasitics, and only the changed nets
are routed again. The rerouting leaves a few new misses, so a second round
follows on a fresh extraction. ``final.odb`` is written only from a clean
route.

Every net is routed afresh in the second step, because the swap changes the
pins of about 69,000 of the 73,000 nets. Where old wires were kept beside
rerouted nets, the detailed router failed its connectivity check (DRT-0206),
and with incremental global routing it started from 114,207 violations
against 24,461 in the frozen run. Extraction in the same session as a routing
step rewrote the wires, dropped the router's patches and made the router stop
on wires it read as non-orthogonal (DRT-1010), so extraction always runs in a
session that does not write the database.

Tree buffers across an SRAM
==============================================================================

An SRAM blocks Metal1 to Metal4, and Metal5 runs horizontally, so a clock
net whose driver and loads lie on opposite sides of an SRAM, within its
width, is routed round the SRAM's end. The tree builder balances on
placement estimates, which don't see that detour. Below the parity SRAM it
left ``clkbuf_5_11_0_core_clk_regs`` and two of its loads with their loads
north of the SRAM, on nets of about 2.2 mm. In the frozen design the
subtree behind them holds the latest sinks, and the frozen flow's clock
padding brings the rest of the tree within the skew target of them. Under
the late rules these long nets gain more delay than the rest of the tree,
and the tunnel ingress registers arrived 0.26 ns later than in the frozen
design (run record 16).

``eco.tcl`` walks the register tree from the deepest level up. A buffer is
moved when more than half of its loads lie across an SRAM and the way round
the SRAM's nearer free end is longer than the direct way by more than
``ECO_MOVE_DETOUR`` (500 um). It goes to the centroid of those loads, clear
of the SRAM's halo, and is legalised with the other cells of the start held
in place. Because the deepest level goes first, a driver whose loads have
all moved follows them, and only the single branch above it still goes
round the SRAM. The moves are listed in
``build/tfe_eco/reports/eco_clock_moves.txt``.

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
              listed in ``except``
clock_tree    the same clock cells in the same places, driving the same sinks,
              except the buffers that the ECO moves across an SRAM
============= ================================================================

The comparison of logic follows the gate functions in front of each register,
so it reports the registers behind the remapped cells and not the cells
themselves. These registers stand in the ``except`` list, a bus named whole
where every bit changed. ``eco.tcl`` writes the list to
``build/tfe_eco/reports/eco_frozen_except.txt``, ``eco/frozen_except.py``
turns it into ``build/tfe_eco/frozen_except.toml``, and the configuration
includes that file, so the list follows the frozen netlist. The moved tree
buffers are appended to the same list. Placement is not kept,
since the grown cells are moved by legalisation.

==============================================================================
Checks
==============================================================================

The checks of the ECO are listed below.

======================== =====================================================
Check                    Pass condition
======================== =====================================================
``make eco-check``       ``eco/check_banned.py`` counts banned instances. It
                         must fail on the frozen database and find none in
                         the ECO database.
Remap proof              Truth table and Yosys miter in ``derive_kit.py``.
Sign-off, equiv          The ECO netlist is equivalent to the synthesised
                         netlist, in functional mode.
Sign-off, frozen         The items of section 5.
Sign-off, all other      Every check of the frozen design, on the same
                         limits, with the late extraction rules.
======================== =====================================================

==============================================================================
Status
==============================================================================

The ECO was last run on the frozen database of run signoff-5, as part of
``make signoff`` at commit 853ae2f. Its figures are listed below. Setup and
hold are the worst slacks over both corners of one flow session, in ns,
except in the last row, which gives the sign-off command's figures.

=========================== ==================== ================ ==============
Stage                       Parasitics           Setup            Hold
=========================== ==================== ================ ==============
Routed, late rules          extraction           +0.938           -0.490
Repaired                    placement estimate   +0.158           +0.050
Globally routed             global route         -0.646           -0.077
First repair round          extraction           +0.208           +0.050
Second repair round         extraction           -0.103           +0.051
Sign-off, late rules        extraction           +0.207           +0.051
=========================== ==================== ================ ==============

The -0.103 ns of the second round is a path from ``scan_en`` to a ring
register's scan enable, which the flow times with the functional budgets
because it leaves ``scan_en`` free for hold repair. Sign-off holds
``scan_en`` at 0 in the func mode and times it at 20 MHz in the shift mode,
and passes both (run record 18).

The swap changed 45,142 instances and remapped 352, and legalisation moved
23,151 cells by at most 59.2 um. The move of section 4.1 then took the three
tree buffers up to 383 um. Detailed routing and both rounds of the final
repair ended with no router or antenna violation, and the banned-cell check
found none of the 45,494 banned instances of the frozen database left.

The ECO's sign-off run ended SIGNOFF PASS with 30 checks, among them lock,
slack in both modes at every corner under the late rules, electrical,
clocks with port skew (0.221 ns), frozen with 272 except names, equivalence,
DRC and LVS. The project's clock report on the ECO database passed under
the late rules, with 0.406 ns of skew and the latest sink at 2.689 ns.
