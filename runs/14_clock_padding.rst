##############################################################################
Runs grt-1, route-8 and route-9: late clock subtrees, SRAM loads, buffer chains
##############################################################################

These runs reused run signoff-2's databases (frozen flow of cf8e5c2) to try
three fixes before the next clean sign-off run: clock padding on the routed
design, SRAM output buffering with a margin, and the removal of rebuffer
chains.

1. Late clock subtrees
======================

Run signoff-2's routed design read 0.804 ns of skew with the project's clock
report. A latency dump of every ``core_clk`` sink on its extracted
parasitics showed that the late sinks (2.40 to 2.57 ns, about 1% of the
registers) sit below a few tree nets that are routed round an SRAM strip.
Vertical wires can't cross a macro, since the macros block Metal1 to Metal4
and Metal5 runs horizontally. Two examples are listed below.

================================== ========== ========= ========== ===========
Net                                HPWL       Wire cap  Stage      Subtree
================================== ========== ========= ========== ===========
``clknet_5_11_0_core_clk_regs``    668 um     402 fF    0.50 ns    tunnel
                                                                   ingress, NW
                                                                   of parity
``clknet_8_175__leaf_core_clk_regs`` 2,133 um 402 fF    0.44 ns    boot2 and
                                                                   boot3 read
                                                                   registers
================================== ========== ========= ========== ===========

A level-8 net of the same tree normally carries about 20 to 30 fF and costs
0.28 ns. The driver of the first net sits south of the parity SRAM and six of
its eight loads north of it. The tree builder balanced the tree on
placement estimates, which don't see the detour, and splitting such nets with
a buf_16 had not helped at placement (run record 11). Global-route
parasitics do see it (latest sink 2.685 ns on signoff-2's global route).

The repair stage now pads the early subtrees instead
(``flow/clock_pad.tcl``). On the extracted design it walks the tree above
every sink, and from the top down puts ``sg13g2_buf_2`` delay buffers ahead
of the highest tree cell whose whole subtree is early, measuring each buffer
in place. Register clock pins are brought within ``CLOCK_PAD_WINDOW``
(0.42 ns) of the latest sink. No buffer may take a sink past the latest.
The slowest subtrees are left as they are.

2. SRAM output loads
====================

Each repair round routes every SRAM net afresh (the DRT-1010 workaround), so
an unbuffered SRAM output's load moved by up to 10 fF from round to round
(route-6 to route-7, parity ``A_DOUT[30]`` 59.1 to 68.8 fF, ``A_DOUT[51]``
48.3 to 57.0 fF). An output is now buffered once its load passes
``MACRO_OUTPUT_LOAD`` (48 fF), not only when it passes the 64 fF limit.

3. Rebuffer chains
==================

ECO run eco-7 missed setup by 0.111 ns on one path, from the scheduler
divider's ``quotient[2]`` to ``start_second[12]``. Its report shows 26
``rebuffer*`` cells in series (``rebuffer35977`` to ``rebuffer36002``, about
3 ns). They were made by the first timing repair at global route and kept
through every later stage. Strings of ``BUFFER_CHAIN_LIMIT`` (4) or more
rebuffer cells are now removed after the setup repair at global route and in
the ECO's first repair, and the design is repaired again. The removal stops
with GRT-0703 inside an incremental routing session, so at global route the
incremental session is closed first and the design routed again.

4. Results
==========

Run grt-1 reran the global route stage on signoff-2's clock tree database.
Run route-8 ran the two repair rounds on signoff-2's detailed routing with
padding for every sink alike. Run route-9 ran them with the SRAM band and
SRAM hold margin of section 5. The figures are listed below.

==================== ============ ============ ============= ================
Run                  Setup (ns)   Hold (ns)    Electrical    Clock skew (own)
==================== ============ ============ ============= ================
signoff-2, grt       -0.123       +0.052       n/a           n/a
grt-1                +0.079       +0.050       n/a           n/a
signoff-2, final     +0.261       -0.056       14 pins       0.804 ns
route-8, round 1     +0.034       -0.135       2             n/a
route-8, round 2     +0.096       -0.054       0             0.396 ns
route-9, round 1     +0.231       -0.195       2             n/a
route-9, round 2     +0.231       +0.033       0             0.438 ns
==================== ============ ============ ============= ================

Run grt-1 removed one chain of 26 cells, and the repaired global route then
met setup. Run route-8 put 21 delay buffers on 13 tree cells in its first
round, for example::

    clock pad: 1791 tree cells, sinks 1.761 to 2.566 ns, target 2.146 ns
    clock pad: clkbuf_3_1_0_core_clk_regs               needs 0.252, room 0.458, padded 0.272 ns
    clock pad: clkbuf_0_core_clk                        needs 0.385, room 0.608, padded 0.464 ns
    clock pad: 21 delay buffers

Its second round found every sink within the window and added none. The
project's clock report on route-8's final database passed (skew 0.396 ns,
latest 2.483 ns, earliest 2.087 ns, mean 2.235 ns), and 23 SRAM outputs
were buffered in the two rounds, with no electrical miss left.

5. What route-8 showed
======================

Two faults remained in route-8. The macro tree (``clkbuf_0_core_clk``) was
padded as one subtree, so the SRAM clock pins came to lag the register mean
by up to 0.19 ns (guard0 2.428 ns) where the plan has them lead by about
0.2 ns, and the worst setup path became an SRAM read (matrix0 to
``rdata[23]``, +0.096 ns). The later SRAM clocks also tightened SRAM input
hold, and rerouting every SRAM net after the hold repair took the repaired
inputs from +0.05 ns to -0.135 ns (round 1) and -0.054 ns (round 2, parity
``A_DIN[19]``).

SRAM clock pins now have their own band, from ``CLOCK_PAD_SRAM_WINDOW``
(0.5 ns) to 0.3 ns before the latest sink, so the macro tree is padded as a
whole only while every SRAM stays in its band and each SRAM branch after
that. The hold repair of the repair stage now sees 0.2 ns of hold
uncertainty at the SRAM clock pins (``MACRO_HOLD_UNCERTAINTY``, the SDC's
0.05 ns and 0.15 ns for the rerouting), which was checked to take the
worst SRAM input from -0.054 to -0.204 ns in a scratch session on route-8's
final database.

Run route-9 (scripts of 5313bf5) put 20 delay buffers on 15 tree cells in
its first round, among them one each ahead of the boot0 and boot1 branches
after the macro tree was padded by 0.169 ns, and none in its second. Its
first round left SRAM address hold at -0.195 ns (``u_boot1.u_macro/A_ADDR[9]``),
because inside the session a padded net's new pin had no extracted wire, so
the SRAM clock arrival behind the padded trunk read about 0.3 ns early. The
second round, on a fresh extraction, met hold. The clock report on route-9's
final database passed, with the SRAMs leading the register mean by 0.07 to
0.20 ns::

    insertion, latest         2.474 ns  u_tunnel.u_ingress.fifo_data[6][36]$_DFFE_PP_/CLK
    insertion, earliest       2.036 ns  u_boot3.u_macro/A_CLK
    register mean             2.232 ns
    skew                      0.438 ns  limit 0.6
