# Climate-TFE

Climate-TFE is the STL timing and frame emission unit of an ATSC 3.0 exciter
chip. It receives the studio-to-transmitter tunnel from the IP front end,
rebuilds lost tunnel packets from column parity, hands baseband packets to the
modulator, and turns each timing packet into a bootstrap that starts on an
exactly scheduled sample, followed by the modulator's symbols with their guard
intervals and the TxID overlay, at 6.912 Msps to the upconverter. It is
hardened flat in IHP SG13G2 as level `tfe` (top module `climate_tfe`) at
103.68 MHz, with ten kit SRAMs.

![Routed layout, run signoff-5](runs/layout.png)

Both levels are **signed off** by one `make signoff` in the project's
checkout at commit 853ae2f (run signoff-5): the sign-off command ended
SIGNOFF PASS on the frozen level (29 checks) and on the kit update ECO (30
checks, under the late rules), with the lock, DRC and LVS included, and the
project's own checks passed on both. The four-state run joined `make
signoff` afterwards, at e5cd1c9, and passes there on its own (run four-1).

The ECO moves three clock tree buffers that the tree builder had placed south
of the parity SRAM, away from their loads, to those loads. Without that
move the ECO's own clock report had read 0.630 ns of skew under the late
rules (run record 16).

A rebuild does not give the same database. In signoff-5 one flip-flop was
mirrored differently after the clock tree than in signoff-4, built from the
same inputs at the same thread count, and the later stages parted from
there. Both runs signed off, but the frozen setup slack was +0.050 ns here
against +0.163 ns in signoff-4 (run record 18).

The table gives each target with the latest measured figure, the run that
produced it and the commit of the files that run used. Runs are described in
[runs/](runs/). runs/signoff.csv holds the figures that the sign-off command
recorded in signoff-5.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, func and shift | slack >= 0 | +0.050 ns (sign-off, extracted) | signoff-5, 853ae2f |
| Hold, all corners, both modes | slack >= 0 | +0.023 ns (sign-off, fast corner) | signoff-5, 853ae2f |
| Slew, capacitance, fanout | Liberty and SDC limits | met (worst 48.2 fF of 64 fF at an SRAM output, slow corner) | signoff-5, 853ae2f |
| Clock-pin slew at typical | <= 150 ps | 128.6 ps | signoff-5, 853ae2f |
| Port skew at the port registers | <= 0.5 ns | 0.273 ns | signoff-5, 853ae2f |
| Core insertion delay | <= 3.0 ns | 2.592 ns latest sink (own script), 2.204 ns mean (sign-off figure) | signoff-5, 853ae2f |
| Core clock skew, all sinks | <= 0.6 ns | 0.475 ns (own script), 0.411 ns (sign-off figure) | signoff-5, 853ae2f |
| SRAM clock lead | about 0.2 ns | 0.04 to 0.20 ns before the register mean, 0.32 to 0.47 ns before the latest sink | signoff-5, 853ae2f |
| `ifft_` to `duc_` latency | <= 4 cycles | asserted by the bench in every frame run, passes | signoff-5, 853ae2f |
| First bootstrap sample on the scheduled sample, preamble with no gap | exact | asserted by the bench, passes | signoff-5, 853ae2f |
| Sample interval on `duc_` | 15 cycles | 15.000 | signoff-5, 853ae2f |
| Ingress words per cycle of `tun_tvalid` | >= 1.0 | 1.000 within bursts of one matrix (R16) | signoff-5, 853ae2f |
| Static IR drop per rail | <= 3% | 0.080%, fed at the TopMetal2 crossings at 180 um | signoff-5, 853ae2f |
| Power on the sustained workload | (figure) | 66.8 mW | signoff-5, 853ae2f |
| Utilisation | 52% | 51.63% routed | signoff-5, 853ae2f |
| Outline aspect | 3:2 | 3334.08 x 2222.64 um core | signoff-5, 853ae2f |
| Cells after synthesis | planned 31,000 | 114,001 with buffers, 53,420 logic cells | signoff-5, 853ae2f |
| DRC, LVS | clean | clean | signoff-5, 853ae2f |
| Line and branch coverage | >= 90% | 98.4% lines, 96.3% branches | signoff-5, 853ae2f |
| Mutants caught | 85% of all, 70% of control | 26 of 30, 16 of 20 control (survivors in runs record 4) | signoff-5, 853ae2f |
| Scan shift through every chain | all chains | 17 chains flush (16 x 657 or 658, 1 x 293) | signoff-5, 853ae2f |
| Four-state run, no unknown control output | none | passes; rejects an output register without reset | four-1, e5cd1c9 |
| After ECO: banned instances | 0 | 0 of 345,433 instances; the frozen database has 45,494 | signoff-5, 853ae2f |
| After ECO: setup, hold under the late rules | slack >= 0 | setup +0.207 ns, hold +0.051 ns | signoff-5, 853ae2f |
| After ECO: slew, capacitance, fanout, port skew, clock slew | limits | pass; port skew 0.221 ns, clock slew 127.4 ps | signoff-5, 853ae2f |
| After ECO: core insertion delay and skew (own script, late rules) | <= 3.0 ns, <= 0.6 ns | 2.689 ns latest sink, 0.406 ns skew (0.386 ns sign-off figure) | signoff-5, 853ae2f |
| After ECO: SRAM clock lead | about 0.2 ns | -0.07 to 0.14 ns before the register mean (guard SRAMs after it); SRAM input hold met | signoff-5, 853ae2f |
| After ECO: static IR drop, power | <= 3%, (figure) | 0.085%, 67.8 mW | signoff-5, 853ae2f |
| After ECO: utilisation | 52% at freeze | 53.55% routed, after the swap's growth | signoff-5, 853ae2f |
| After ECO: frozen ports, pins, outline, logic, clock tree | unchanged | passes, with 765 registers behind the remapped cells and the 3 moved tree buffers excepted | signoff-5, 853ae2f |
| After ECO: scan shift | all chains | 17 chains flush | signoff-5, 853ae2f |
| After ECO: DRC, LVS | clean | clean; SIGNOFF PASS | signoff-5, 853ae2f |

## Closed and open

Every target of the table is met at both levels, and signoff/pending has no
rows. These weaknesses remain:

- The bench catches 26 of the 30 mutants over all modules and 16 of the 20
  in control logic, where the sign-off command proved the other four
  equivalent. The survivors, and why no port shows them, are listed in
  runs/04_mutants.rst.
- The flow does not rebuild the same database twice (section 3 of run
  record 18), and the frozen setup margin of signoff-5 is 0.050 ns.
- After the ECO the guard SRAMs are clocked up to 0.07 ns after the register
  mean, against the plan's lead of about 0.2 ns. Hold at their inputs passes.
- Line rate with a loss in every column of full-length packets is not
  reachable with two matrix banks (finding R16 in doc/design_review.rst). The
  front end must leave idle time between matrices.
- The synthesised design has 53,420 logic cells (114,001 with buffers)
  against the plan's estimate of 31,000, at the smallest accepted
  `TAPS_PER_PHASE` of 12. The specification's size is corrected to the
  measured count, and nothing is padded or cut.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; generated packages say so in their banner |
| tb/ | self-checking Verilator testbench `tfe_tb` (nine runs) |
| model/ | Python reference model, vector generator, sine/cosine and filter generators, Murphi models |
| tests/cases/ | vectors and bad inputs written by the project (generated by model/make_cases.py) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the stage settings |
| scripts/ | the flow's own checks and helpers |
| signoff/ | sign-off configuration and the locked limits of the specification |
| doc/ | specification, interface, design review, protocol models, integration notes |
| runs/ | table of runs, run records and the layout picture |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and rumur for the
Murphi models. The IHP SG13G2 PDK is read from `$PDK_ROOT` and the platform
views from `$FLOW_HOME/platforms/ihp-sg13g2`; run-time copies go under build/.

## Use

The test command, which CI runs, is `.ci/run` (it calls `make ci`: the
function checks of `signoff run` with coverage and mutants, the flow through
global placement with its floorplan check, the four-state run with its bad
case, and the early sign-off on the placed database; 13 minutes on a clean
clone in run ci-10). Other targets:

| Target | Does |
|---|---|
| `make bench` | the testbench on the RTL through `signoff run --only design,bench` |
| `make place` | synthesis to placed database in build/tfe/ |
| `make model` | the Murphi models (outside CI), and the sine/cosine and filter proofs |
| `make gds` | the routed database and GDS in build/tfe/ |
| `make signoff` | rebuilds to GDS from an empty build, runs the sign-off command and the project's own checks on the frozen level, and beside it the ECO with its own sign-off |
| `make eco` | the kit update ECO on the frozen routed database, with its banned-cell and netlist name checks |
| `make eco-scripts` | the project's own clock report, utilisation check and scan shift simulation on the ECO database |
| `make handoff`, `make handoff-eco` | hand-off views (GDS, LEF abstract, Liberty and SPEF per corner, netlist, SDC, pin order) in build/tfe/handoff and build/tfe_eco/handoff |
| `make four-state`, `make four-state-fail` | the four-state Icarus run from reset, and its rejection of an output register without reset |

build/ is a link to a folder outside the checkout, made by hand, so that a
clean checkout starts empty. `make signoff` took 3 h 04 min in run
signoff-5 (8 threads a stage). In signoff-4 it took up to 30 GB of memory
while the two sign-off runs went side by side. A third sign-off run beside them ran out of
memory in run signoff-3. The lock check compares the limits with the locked copy
kept beside the project's own checkout, so in a clone elsewhere it is not
applicable and is run from the checkout instead.
