##############################################################################
Climate-TFE runs
##############################################################################

Flow runs are listed in ``runs.csv`` (stage reached, WNS, TNS, hold, overflow,
DRC count, cell area). Function runs of the sign-off command are listed below.
Each run that decided something has a short record in this folder.

==========  ==========  ============================================  ======================================
Run         Commit      Command                                       Result
==========  ==========  ============================================  ======================================
bench-1     0b503ee     ``signoff run --only design,bench``           9 of 9 runs pass, ingress 0.842 words
                                                                      per cycle
bench-2     566c434     ``signoff run --only bench``                  9 of 9 pass, sample interval 15.000,
                                                                      ingress 1.000 words per cycle
cov-1       566c434     ``signoff run --only coverage,mutants``       lines 98.4%, branches 96.5%, mutants
                                                                      26 of 30 and 14 of 20 (control)
cov-3       e0760bf     ``signoff run --only coverage,mutants``       lines 98.4%, branches 96.5%, mutants
                                                                      25 of 30 and 16 of 20 (control)
ci-1        bf83c1a     ``.ci/run`` on a clean clone, empty HOME      passes in 12 min 52 s
ci-2        6902e16     ``.ci/run`` on a clean clone, empty HOME      fails in 12 min 56 s: the floorplan
                                                                      check's bad case still expected
                                                                      unstitched chains; it now cuts chain 1
                                                                      of the stitched design (both scan items
                                                                      fail), and the mutant bar is open
ci-3        af68b52     ``.ci/run`` on a clean clone, empty HOME      passes in 12 min 48 s (mutants open)
cov-4       946d3c6     ``signoff run --only bench,mutants``          mutants 26 of 30 and 16 of 20
                        and ``--only coverage``                       (control), lines 98.4%, branches 96.3%
ci-4        fd30669     ``.ci/run`` on a clean clone, empty HOME      passes in 13 min 11 s, mutants included
ci-5        27b233d     ``.ci/run`` on a clean clone, empty HOME      passes in 12 min 35 s, mutants included
ir-1        946d3c6     ``signoff run --only power,ir`` on route-2    0.056% drop fed at the TopMetal2
                                                                      crossings (2,212 feed points)
ci-6        f4b9288     ``.ci/run`` on a clean clone, empty HOME      passes in 13 min 40 s, mutants included
ci-7        67cf523     ``.ci/run`` on a clean clone, empty HOME      passes in 14 min 24 s, mutants included
lock-1      fb8654d     ``signoff run --only lock``, both levels      passes
ci-8        fb8654d     ``.ci/run`` on a clean clone, empty HOME      passes in 13 min 29 s, mutants included
ci-9        851cdc1     ``.ci/run`` on a clean clone, empty HOME      passes in 10 min 56 s, mutants included
four-1      e5cd1c9     ``make four-state four-state-fail``           passes, and the copy of the RTL without
                                                                      the stream output reset is rejected
ci-10       e5cd1c9     ``.ci/run`` on a clean clone, empty HOME      passes in 12 min 48 s, mutants and the
                                                                      four-state run included
cov-5       48d95e2     ``signoff run --only lock,design,bench,``     lines 98.4%, branches 96.3%, mutants
                        ``coverage,mutants``                          26 of 30 and 16 of 20 (control); the
                                                                      recovery bound misses survivor 8
ci-11       eaa9f51     ``.ci/run`` on a clean clone, empty HOME      passes in 19 min 01 s beside three
                                                                      builds, the outline checks included
lock-2      dbf7d45     ``signoff run --only lock`` in the checkout   passes
bench-3     dbf7d45     ``signoff run --only design,bench,gatesim``   passes on the netlists of signoff-6
                        on signoff-6's databases                      with the recovery bound in the bench
handoff-2   dbf7d45     ``make handoff handoff-fails handoff-eco``    every view check passes at both
                        on signoff-6's databases                      levels; every bad input rejected
release-1   58ad96e     ``signoff run --release`` on signoff-6,       SIGNOFF PASS, 29 checks, nothing open
                        frozen level
release-2   58ad96e     ``signoff run --release`` on signoff-6,       SIGNOFF PASS, 30 checks under the late
                        ECO level                                     rules, nothing open
lock-3      b644a95     ``signoff run --only lock`` in the checkout   passes
ci-12       78e4aca     ``.ci/run`` on a clean clone, empty HOME      passes in 15 min 45 s
release-3   b644a95     ``signoff run --release`` on signoff-8,       SIGNOFF PASS, 29 checks, nothing open
                        frozen level
release-4   b644a95     ``signoff run --release`` on signoff-8,       SIGNOFF PASS, 30 checks under the late
                        ECO level                                     rules, nothing open
cov-6       f48d0be     ``signoff run --only design,bench,``          lines 98.4%, branches 96.3%, mutants
                        ``coverage,mutants``                          27 of 30 and 16 of 20 (control); the
                                                                      recovery pairs catch survivor 8
bench-4     f48d0be     ``signoff run --only design,bench,gatesim``   passes on the frozen netlists of
                        on signoff-8's databases                      signoff-8 with the recovery pairs
release-5   f48d0be     ``signoff run --release`` on signoff-10,      SIGNOFF PASS, 29 checks, nothing open
                        frozen level
release-6   f48d0be     ``signoff run --release`` on signoff-10,      SIGNOFF PASS, 30 checks under the late
                        ECO level                                     rules, nothing open
lock-4      f48d0be     ``signoff run --only lock`` in the checkout   passes (frozen configuration)
ci-13       f48d0be     ``.ci/run`` on a clean clone, empty HOME      passes in 13 min 52 s, beside the ECO
                                                                      release run
gates-1     152649d     ``make gate-proofs gate-proofs-fail``         11 of 11 gate enables proved by
                                                                      induction; both bad enables fail
                                                                      from reset
gates-2     a430c5a     ``make check-clock-gates``                    release 1.0 netlist passes, and every
                        ``check-clock-gates-fail``                    bad table and netlist is rejected
power-grp   821c1ae     ``make register-activity`` on the power       527 groups, 10,813 flops matched; 13
                        report of signoff-10                          groups under 10 enables over the rule
                                                                      (3,851 flops, 15.6 mW)
scan-en     a48c643     OpenSTA and ``signoff run --only timing``     shift setup +32.126 ns, hold
                        on signoff-10, new shift.sdc                  +0.0956 ns; scan_en hold into the
                                                                      ring enables +0.245 ns (fast)
gate-trial  08ee87a     ``make gate-trial`` on signoff-10's           71 clones within -0.044 to +0.087 ns
                        5_place.odb, 12 gates                         of the free mean; skew 0.493 ns at
                                                                      the tree stage
gates-3     edaaf45     ``make gate-proofs gate-proofs-fail`` on      11 of 11 gate enables proved with
                        the gated RTL                                 open gates; both bad enables fail
gates-4     488dd75     ``make check-clock-gates`` and its bad        12 gates, every count, name and
                        cases on the gated synthesis                  enable cone pass; bad inputs rejected
gates-rtl   bdd6ab2     ``signoff run --only design,bench,            lines 98.3%, branches 95.4%, mutants
                        coverage,mutants`` on the gated RTL           27 of 30 and 16 of 20 (control), as
                                                                      release 1.0; survivors 21, 22, 31,
                                                                      95, 96, 105, 108
trial-rt    08ee87a     ``signoff run --only clocks,electrical``      both pass: port skew 0.302 ns, clock
                        on gate-trial's routed 9_repair.odb           slew 100.7 ps
cts-rep     08ee87a     clock tree stage of gate-trial at 3           one database (3879f129a052236e) in
                        threads, two paths, bare environment,         all three runs
                        three bound cores
ci-14       7f707bf     ``.ci/run`` on a clean clone, empty HOME      passes in 16 min 12 s, at low
                                                                      priority beside signoff-11
power-1     19e9147     ``signoff run --only power`` on               40.477 mW: clock 18.216, registers
                        signoff-11's 9_repair.odb (round 1)           20.881, logic 1.304, SRAMs 0.076
bench-23    15cde6e     ``signoff run --only design,bench``, bench    13 of 16 items pass: runs admission,
                        of 15cde6e on the RTL of 04e2779              stream and cut fail (43 error lines)
func-23     15cde6e     ``make ci-function``                          bench 12 of 12 runs, coverage pass,
                                                                      mutants 26 of 30 and 17 of 20; one
                                                                      word a cycle from 4-word packets
mut-23      4582eec     ``signoff run --only mutants``                27 of 30 and 19 of 20 (control);
                                                                      survivors 22, 23, 29 and 104
ci-15       a811bb8     ``.ci/run`` on a clean clone, empty HOME      passes in 16 min 47 s, at low
                                                                      priority beside signoff-13
route-14    41d5067     ``signoff run signoff/tfe.toml --record``     SIGNOFF PASS, 28 checks (frozen
                        on route-14 (frozen level)                    level); its databases equal
                                                                      signoff-14's byte for byte
release-7   12d83a1     ``signoff run --release`` on route-14,        SIGNOFF PASS, 29 checks, nothing open
                        frozen level                                  (DRC 1,346 s)
ci-16       bb0c693     ``.ci/run`` on a clean clone, empty HOME      passes in 16 min 58 s, at low
                                                                      priority beside release-7
fn-34       e5b1aee     ``signoff run --only lock,design,bench,``     passes; mutants 27 of 30 and 18 of 20
                        ``coverage,mutants``                          (control), survivors 22, 23, 29, 104,
                                                                      107
signoff-15  8d55290     ``make signoff-frozen`` in a clean clone      SIGNOFF PASS, 28 checks (frozen
                                                                      level); own checks and hand-off views
                                                                      pass
mut-34      0c97f0a     ``signoff run --only design,bench,mutants``   passes; 107 caught, survivors 22, 23,
                                                                      29 and 104
ci-17       b45b1e1     ``.ci/run`` on a clean clone, empty HOME      passes in 15 min 3 s, at low priority
                                                                      beside the ECO's sign-off
eco-15      68ca94b     ``make eco-signoff`` on signoff-15's ECO      SIGNOFF PASS, 29 checks (ECO level,
                                                                      late rules)
release-8   7c1c871     ``signoff run --release`` on signoff-15,      SIGNOFF PASS, 29 checks, nothing open
                        frozen level                                  (DRC 1,054 s); mutants 27 of 30 and
                                                                      19 of 20
release-9   49964f9     ``signoff run --release`` on signoff-15,      SIGNOFF PASS, 30 checks, nothing open
                        ECO level                                     (DRC 1,212 s)
signoff-16  1cd3e73     ``make signoff-frozen`` on signoff-15's       SIGNOFF PASS, 28 checks (frozen
                        frozen build in a clean clone                 level), figures equal to signoff-15's;
                                                                      own checks and hand-off views pass
eco-16      1cd3e73     ``make signoff-eco`` on signoff-16's ECO      SIGNOFF PASS, 29 checks (ECO level,
                                                                      late rules); own clock report passes
ci-18       1cd3e73     ``.ci/run`` on a clean clone, empty HOME      passes in 21 min 5 s, at low priority
                                                                      beside the ECO's sign-off
release-10  94fc6b2     ``signoff run --release`` on signoff-16,      SIGNOFF PASS, 30 checks, nothing open
                        ECO level                                     (DRC 1,252 s); mutants 27 of 30 and
                                                                      19 of 20
ci-19       94fc6b2     ``.ci/run`` on a clean clone, empty HOME      passes in 17 min 25 s, at low priority
                                                                      beside release-10
==========  ==========  ============================================  ======================================

Records:

* ``01_synthesis_size.rst``: first synthesis of the whole design, cell count
  per unit, and the choice of ``TAPS_PER_PHASE``.
* ``02_workload_throughput.rst``: ingress throughput under sustained loss.
* ``03_place_first.rst``: first placement on the designed floorplan.
* ``04_mutants.rst``: coverage, mutants and the survivors.
* ``05_cts_latency.rst``: clock tree latency and skew.
* ``06_route_first.rst``: first global and detailed routing.
* ``07_grt_repair_rounds.rst``: repair rounds at global route.
* ``08_route_final.rst``: final database, GDS and the project's own checks.
* ``09_signoff_first.rst``: the first sign-off checks on the routed design.
* ``10_route_repair.rst``: repair on extracted parasitics after detailed
  routing, and detours round the parity SRAM.
* ``11_clock_tree.rst``: clock tree skew and the SRAM pin buffers.
* ``12_eco_trial.rst``: the kit update ECO in three stages.
* ``13_signoff_clean.rst``: ``make signoff`` from a clean checkout, and the
  repair reruns after it.
* ``14_clock_padding.rst``: late clock subtrees behind SRAM detours, clock
  padding on the routed design, SRAM output margin and rebuffer chains.
* ``15_signoff_third.rst``: ``make signoff`` with clock padding, and one more
  repair round (route-10).
* ``16_eco_clock_moves.rst``: ECO clock skew under the late rules, four
  trials, and the move of tree buffers placed across the parity SRAM.
* ``17_signoff_fourth.rst``: ``make signoff`` from a clean checkout with both
  levels at SIGNOFF PASS (signoff-4).
* ``18_signoff_fifth.rst``: ``make signoff`` in the project's checkout with
  the lock compared, both levels at SIGNOFF PASS, and the repeatability of
  the flow (signoff-5).
* ``19_handoff_views.rst``: hand-off views with antenna areas, standalone
  SDC, model and pin order checks (handoff-1 and handoff-2).
* ``20_rebuild.rst``: three builds compared byte for byte, and the clock
  tree difference between signoff-4 and signoff-5.
* ``21_signoff_sixth.rst``: ``make signoff`` at the frozen outline with the
  new repair margins, both levels at SIGNOFF PASS (signoff-6).
* ``22_signoff_eighth.rst``: ``make signoff`` with a third repair round at the
  frozen level, both levels at SIGNOFF PASS with the flow's margins met, a
  second build of the frozen level equal byte for byte, and the release runs
  (signoff-8, rebuild-3, release-3, release-4).
* ``23_signoff_tenth.rst``: ``make signoff`` with the recovery pairs and the
  clock gate check, the clock tree on two machines, and rebuild-4.
* ``24_clock_gate_checks.rst``: proofs of the planned clock gate enables,
  and the netlist check of gates and gated flops (gates-1, gates-2).
* ``25_power_groups.rst``: release 1.0's power by group and unit, and the
  idle edges of every register group on the workload (power-grp), with the
  generated tables ``25_register_groups.tsv`` and ``25_register_units.tsv``.
* ``26_gate_trial.rst``: the gated clock tree tried on release 1.0's
  placement, five ways of clocking the gates (gate-trial).
* ``27_scan_en.rst``: ``scan_en`` timed in the shift mode (scan-en).
* ``28_cts_repeat.rst``: the clock tree stage from two build paths and
  environments (cts-rep).
* ``29_signoff_eleventh.rst``: first ``make signoff`` of the gated design,
  its stop at detailed routing, the antenna buffer round, and the power of
  the resumed build (signoff-11, power-1).
* ``30_port_defects.rst``: six defects at the ports, the runs that show
  them on the old RTL and the function runs of the mended RTL (bench-23,
  func-23, mut-23).
* ``31_signoff_twelfth.rst``: ``make signoff`` of the mended RTL, its
  undriven gated subtree roots, the late fifo gate clone and the clock-pin
  slew, and the fixes that followed (signoff-12).
* ``32_signoff_thirteenth.rst``: the frozen level rebuilt with the mended
  tree stage, its hold and clock-pin slew misses, the fourth repair round,
  and the insertion delay that the padding carries (signoff-13, route-13).
* ``33_signoff_fourteenth.rst``: tree stage trials judged after routing,
  slow register clock pins moved to leaf buffers, sign-off of the release
  1.1 frozen level, and the ECO's second repair round stopped by the
  resizer (signoff-14, route-14).

* ``34_signoff_fifteenth.rst``: the column wait mend and its bench case,
  the repair stage's electrical mends, sign-off of the release 1.1 frozen
  level, and the ECO's clock pads, repeaters, useful skew and antenna
  buffers with their trials on route-14 (signoff-15, grt-15a to grt-15e,
  eco-15a to eco-15e, mut-34).
* ``35_signoff_sixteenth.rst``: the ECO's clock skew miss, the copy left for
  the loads of a moved tree buffer and the useful skew bound, and sign-off
  of both levels (signoff-16, grt-16).

``layout.png`` is written by ``scripts/layout_image.py`` (``make
layout-image``) from the frozen GDS of run signoff-15.
