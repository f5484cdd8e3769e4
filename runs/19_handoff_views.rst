##############################################################################
Run handoff-1: hand-off views with antenna areas, standalone SDC and checks
##############################################################################

The hand-off targets gained antenna areas in the abstract, an SDC of each mode
that sources nothing, a pin order with widths, timing models written from that
SDC without driving cells, and four checks of the views (abstract antennas,
pin order against the netlist, SDC in a clean OpenSTA session, and the models
against the block's own timing). Run handoff-1 made the views of a full build
of commit 58ad96e (frozen database written at 19:44), copied whole to a folder
of its own once its GDS existed, with the scripts of this change.

1. Running on a copied build
============================

The stage stamps hash each input's path as well as its content, so make with
``BUILD_DIR``, ``ECO_DIR`` and ``ECO_KIT`` pointing at the copy plans every
stage again, synthesis to GDS (``make -n`` listed 1_synth to 9_gds). The views
were therefore made with the databases declared old::

    make BUILD_DIR=$COPY/tfe ECO_DIR=$COPY/tfe_eco ECO_KIT=$COPY/eco_kit FLOW_THREADS=4 \
      -o $COPY/tfe/final.odb -o $COPY/tfe/final.gds -o $COPY/tfe/final.v -o $COPY/tfe/final.def \
      handoff handoff-fails

Nothing upstream of the views ran. The first run also showed that make
deleted the model arcs files as intermediate files. They are now precious,
and the three model checks were run again to keep them.

2. Views and checks
===================

The frozen views took 5 minutes. The checks reported::

    handoff antenna: 340 pins, gate area on 190 (0.1092 to 1.4508 um2), diffusion on 157 (0.7068 to 4.0308 um2)
    antenna    340 signal pins compared with the cells on their nets
    abstract check: PASSED
    ports      340 in the netlist, 340 in .../handoff/pin_order.csv
    pin order check: PASSED
    sdc          0 warnings or errors
    constraints     2 clocks, 672 port delays
    sdc check: PASSED, .../handoff/climate_tfe.sdc            (and climate_tfe_shift.sdc)
    handoff sdc: core_clk budgets count from u_matrix1.rdata[7]$_DFFE_PP_/CLK, 3.3 ps from the mean
    handoff sdc: ring_clk budgets count from u_ring.held_data[63]$_SDFFE_PP0P_/CLK, 1.9 ps from the mean
    handoff sdc: /opt/signoff/sdc.tcl not sourced

Each corner's model was compared arc by arc with the hand-off netlist timed in
OpenSTA on that corner's SPEF (1,046 arcs, tolerance 10 ps). The largest
differences are listed below. The output arcs are read at the SDC's 15 fF plus
the model pin's own capacitance, which the chip's timer adds as a driver's.

=========== ============ ============ ============ =========================
Corner      Clock tree   Input setup  Input hold   Clock to output
=========== ============ ============ ============ =========================
slow        0.0 ps       0.0 ps       0.0 ps       -4.1 ps (``ifft_ready``)
typical     0.0 ps       0.0 ps       0.0 ps       -3.6 ps (``ifft_ready``)
fast        0.0 ps       0.0 ps       0.0 ps       -3.5 ps (``duc_i[2]``)
=========== ============ ============ ============ =========================

The earliest arrival at an output lies at most 0.4 ps before the latest, so
the model's single clock-to-output arc loses almost nothing for hold.

3. Bad inputs
=============

``make handoff-fails`` passed. Every check rejected its input from
``tests/cases``::

    FAIL  pin side tun_tvalid on north, planned west
    FAIL  pins 1 missing from the LEF, first tun_tvalid
    FAIL  antenna duc_valid ANTENNADIFFAREA 0.0500 um2, the design has 1.4136 um2
    FAIL  antenna tun_tvalid has no ANTENNAGATEAREA, the design has 0.1092 um2
    FAIL  pin tun_tready of the netlist is missing from the pin order
    FAIL  sdc: 1 port delays in .../bad/unknown_objects.sdc are not written as numbers
    FAIL  sdc: Warning 366: unknown_objects.sdc line 1, port 'tun_tuser' not found.
    FAIL  sdc: Warning 363: unknown_objects.sdc line 17, pin 'u_matrix1.rdata[7]$_DFFE_PP__gone/CLK' not found.
    worst    clock_tree       +287.7 ps  clock_tree core_clk min rise rise (model 1.9944, block 1.7067 ns)
    model check: FAILED, 1046 findings

The last is the slow model written with the clock ports' sg13g2_buf_4 left in.
It moves every arc by about 287.5 ps. The integration notes had given about
76 ps for this error, and the cause of the difference was not looked into.

4. Parasitics
=============

The kit's ``IHP_rcx_patterns.rules`` hold one nominal model, and OpenRCX
extracts a corner of its own only from rules with a model for each corner, so
per-corner extraction is not possible with this kit. Sign-off extracts once
with the same rules and sets the capacitance unit to 1.12, 1 and 0.88 for the
slow, typical and fast corners, which the hand-off does too. The sign-off run
of the same build extracted its corners from the same database while
handoff-1 ran. Below the ten header lines, which differ only in the date, the
hand-off SPEF of every corner equals sign-off's line for line (``diff`` found
no difference in the 75.9 MB files), so the port arcs are the same at each
corner, exactly.

5. Before and after
===================

The hand-off views before and after this change are compared below.

=========================== ============================= ============================
View                        Before                        After (handoff-1)
=========================== ============================= ============================
Abstract antenna areas      none                          340 pins, checked
SPEF                        nominal x 1.12, 1, 0.88       same, shown equal to
                                                          sign-off's
SDC                         sources the sign-off helper   standalone, read clean in
                                                          OpenSTA
Model constraints           mode SDC, clock drivers out   hand-off SDC, every driver
                                                          out, checked within 10 ps
Pin order columns           pin, edge, layer, x, y        and width, checked against
                                                          the netlist
=========================== ============================= ============================

6. Both levels at dbf7d45 (run handoff-2)
=========================================

The view scripts were committed at dbf7d45 and run again in a clean clone of
that commit, on copies of the final databases of run signoff-6 (frozen and
ECO) with ``-o`` on the copied final files, so that no stage ran::

    make FLOW_THREADS=4 -o build/tfe/final.odb ... -o build/tfe_eco/final.def -k handoff handoff-fails handoff-eco

All three targets passed. The frozen views gave the figures of handoff-1,
since the database is the same. The ECO views passed every check, with
these results::

    handoff antenna: 340 pins, gate area on 190 (0.1092 to 1.4508 um2), diffusion on 166 (0.7068 to 4.0308 um2)
    abstract check: PASSED
    pin order check: PASSED
    sdc check: PASSED, build/tfe_eco/handoff/climate_tfe.sdc
    sdc check: PASSED, build/tfe_eco/handoff/climate_tfe_shift.sdc
    model check: PASSED (slow, typical, fast)

The largest model differences of the ECO level are listed below, within the
10 ps tolerance at every corner.

======== ======================================= ================
Corner   Arc                                     Model - block
======== ======================================= ================
slow     ``duc_i[10]`` clock to output, fall     -3.4 ps
typical  ``ifft_ready`` clock to output, rise    -3.8 ps
fast     ``ifft_ready`` clock to output, rise    -2.8 ps
======== ======================================= ================

7. Not checked
==============

The SDC check reads each SDC at the slow corner only. The model check compares
the ``func`` models only, since no ``shift`` model is written, and it judges
the models against the same OpenSTA and netlist that sign-off's timing is
built on, not against another timer. The antenna areas were not tried in a
chip's antenna check, and the block's own metal on the pin nets is not stated
in the abstract. The figures in the integration notes that come from the clock
report, IR and sign-off slack come from signoff-6.
