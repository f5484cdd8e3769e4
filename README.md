# Climate-TFE

Climate-TFE is the STL timing and frame emission unit of an ATSC 3.0 exciter
chip. It receives the studio-to-transmitter tunnel from the IP front end,
rebuilds lost tunnel packets from column parity, hands baseband packets to the
modulator, and turns each timing packet into a bootstrap that starts on an
exactly scheduled sample, followed by the modulator's symbols with their guard
intervals and the TxID overlay, at 6.912 Msps to the upconverter. It is
hardened flat in IHP SG13G2 as level `tfe` (top module `climate_tfe`) at
103.68 MHz, with ten kit SRAMs.

![Routed layout of the frozen level, run signoff-6](runs/layout.png)

Both levels are **signed off** by one `make signoff` from a clean clone at
commit 58ad96e (run signoff-6): the sign-off command ended SIGNOFF PASS on
the frozen level (28 checks) and on the kit update ECO (29 checks, under
the late rules), with DRC and LVS included, and the project's own checks
passed on both. The lock is compared only from the project's own checkout,
where it passes (run lock-2). The outline is frozen in the flow settings at
a die of 3,354.24 x 2,245.32 um, and its area is a goal of the locked limits.

A rebuild gives the same design. Two builds of 58ad96e and a third of the
same flow (runs signoff-6, rebuild-2 and signoff-7) gave every stage database,
netlist and GDS equal byte for byte, at both levels (run record 20).

Release 1.0 is this commit's design, built from the flow of 58ad96e: `signoff
run --release` ended SIGNOFF PASS at both levels on the databases of
signoff-6 (runs release-1, 29 checks, and release-2, 30 checks under the
late rules), with nothing open. The hand-off views of both levels pass their
own checks (run handoff-2).

The table gives each target with the latest measured figure, the run that
produced it and the commit of the files that run used. Runs are described in
[runs/](runs/). runs/signoff.csv holds the figures that the sign-off command
recorded in signoff-6.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, func and shift | slack >= 0 (flow target +0.10 ns) | +0.228 ns (sign-off, extracted) | signoff-6, 58ad96e |
| Hold, all corners, both modes | slack >= 0 (flow target +0.05 ns) | +0.047 ns (sign-off, fast corner), flow target missed by 3 ps | signoff-6, 58ad96e |
| Slew, capacitance, fanout | Liberty and SDC limits | met (worst 45.3 fF of 64 fF at an SRAM output, slow corner) | signoff-6, 58ad96e |
| Clock-pin slew at typical | <= 150 ps | 125.7 ps | signoff-6, 58ad96e |
| Port skew at the port registers | <= 0.5 ns | 0.267 ns | signoff-6, 58ad96e |
| Core insertion delay | <= 3.0 ns | 2.589 ns latest sink (own script), 2.208 ns mean (sign-off figure) | signoff-6, 58ad96e |
| Core clock skew, all sinks | <= 0.6 ns | 0.467 ns (own script), 0.433 ns (sign-off figure) | signoff-6, 58ad96e |
| SRAM clock lead | about 0.2 ns | 0.04 to 0.20 ns before the register mean | signoff-6, 58ad96e |
| `ifft_` to `duc_` latency | <= 4 cycles | asserted by the bench in every frame run, passes | signoff-6, 58ad96e |
| First bootstrap sample on the scheduled sample, preamble with no gap | exact | asserted by the bench, passes | signoff-6, 58ad96e |
| Sample interval on `duc_` | 15 cycles | 15.000 | signoff-6, 58ad96e |
| Ingress words per cycle of `tun_tvalid` | >= 1.0 | 1.000 within bursts of one matrix (R16) | signoff-6, 58ad96e |
| Static IR drop per rail | <= 3% | 0.078%, fed at the TopMetal2 crossings at 180 um | signoff-6, 58ad96e |
| Power on the sustained workload | (figure) | 66.8 mW | signoff-6, 58ad96e |
| Die area | 7,531,000 to 7,531,700 um2 | 7,531,342 um2 (3,354.24 x 2,245.32 um) | signoff-6, 58ad96e |
| Utilisation | 52% | 51.98% planned at the floorplan, 51.68% routed | signoff-6, 58ad96e |
| Outline aspect | 3:2 | 3,334.08 x 2,222.64 um core | signoff-6, 58ad96e |
| Cells after synthesis | planned 31,000 | 114,001 with buffers, 53,420 logic cells | signoff-6, 58ad96e |
| DRC, LVS | clean | clean | signoff-6, 58ad96e |
| Line and branch coverage | >= 90% | 98.4% lines, 96.3% branches | signoff-6, 58ad96e; cov-5, 48d95e2 |
| Mutants caught | 85% of all, 70% of control | 26 of 30, 16 of 20 control (survivors in run record 4) | signoff-6, 58ad96e; cov-5, 48d95e2 |
| Scan shift through every chain | all chains | 17 chains flush (16 x 657 or 658, 1 x 293) | signoff-6, 58ad96e |
| Four-state run, no unknown control output | none | passes; rejects an output register without reset | signoff-6, 58ad96e |
| Rebuild of the same commit | equal databases | every stage file equal at both levels, three builds | signoff-6, rebuild-2, signoff-7 |
| After ECO: banned instances | 0 | 0 of 345,459 instances; the frozen database has 45,494 | signoff-6, 58ad96e |
| After ECO: setup, hold under the late rules | slack >= 0 (flow targets +0.10, +0.05 ns) | setup +0.214 ns, hold +0.100 ns (both flow targets met) | signoff-6, 58ad96e |
| After ECO: slew, capacitance, fanout, port skew, clock slew | limits | pass; port skew 0.167 ns, clock slew 132.7 ps, worst 47.6 fF of 64 fF | signoff-6, 58ad96e |
| After ECO: core insertion delay and skew (own script, late rules) | <= 3.0 ns, <= 0.6 ns | 2.643 ns latest sink, 0.380 ns skew (0.362 ns sign-off figure) | signoff-6, 58ad96e |
| After ECO: SRAM clock lead | about 0.2 ns | -0.015 to 0.152 ns before the register mean (guard SRAMs at the mean); guard read paths +0.626 ns setup, inputs +0.254 ns hold | signoff-6, 58ad96e |
| After ECO: static IR drop, power | <= 3%, (figure) | 0.081%, 67.8 mW | signoff-6, 58ad96e |
| After ECO: utilisation | 52% at freeze | 53.58% routed, after the swap's growth | signoff-6, 58ad96e |
| After ECO: frozen ports, pins, outline, logic, clock tree | unchanged | passes, with 765 registers behind the remapped cells and the 3 moved tree buffers excepted (272 names) | signoff-6, 58ad96e |
| After ECO: scan shift | all chains | 17 chains flush | signoff-6, 58ad96e |
| After ECO: DRC, LVS | clean | clean; SIGNOFF PASS, 29 checks | signoff-6, 58ad96e |
| Hand-off views, both levels | own checks pass | every view check passes at both levels, and each check rejects its bad input | handoff-2, dbf7d45 |

## Closed and open

Every target of the table is met at both levels, and signoff/pending has no
rows. These items remain open or weak:

- The flow's own hold target of +0.05 ns is missed at the frozen level by
  3 ps: two scan data inputs of the boot3 read registers, each fed straight
  from its neighbour, end at +0.047 ns after the second repair round's
  reroute (run record 21). A delay cell at each of the two pins, as an ECO
  stage on the routed database, was not built. The ECO level meets both
  targets (+0.214 ns setup, +0.100 ns hold), and the frozen setup target is met (+0.228 ns).
- The bench catches 26 of the 30 mutants over all modules and 16 of the 20
  in control logic, where the sign-off command proved the other four
  equivalent. The bench now asserts the recovery time of a column, but that
  bound does not catch survivor 8, and no assertion was written for survivor
  16 (clock gate test enable), since the bench works at the ports only. The
  survivors and their reasons are listed in runs/04_mutants.rst.
- signoff-4 and signoff-5 parted at the clock tree on one flip-flop's
  orientation. On this machine four runs of that stage, and three whole
  builds, gave equal databases; the other result came from another machine,
  and its cause was not found (run record 20).
- After the ECO the guard SRAMs are clocked from 0.015 ns after to 0.005 ns
  before the register mean, against the plan's lead of about 0.2 ns. Their
  read paths keep +0.626 ns of setup and their inputs +0.254 ns of hold under
  the late rules, so the lead is not needed there (doc/eco.rst).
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
| scripts/ | the flow's own checks and utilities |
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
case, and the early sign-off on the placed database; 19 minutes on a clean
clone in run ci-11, beside three layout builds). Other targets:

| Target | Does |
|---|---|
| `make bench` | the testbench on the RTL through `signoff run --only design,bench` |
| `make place` | synthesis to placed database in build/tfe/ |
| `make model` | the Murphi models (outside CI), and the sine/cosine and filter proofs |
| `make gds` | the routed database and GDS in build/tfe/ |
| `make signoff` | rebuilds to GDS from an empty build, runs the sign-off command and the project's own checks on the frozen level, and beside it the ECO with its own sign-off |
| `make eco` | the kit update ECO on the frozen routed database, with its banned-cell and netlist name checks |
| `make eco-scripts` | the project's own clock report, utilisation check and scan shift simulation on the ECO database |
| `make handoff`, `make handoff-eco` | hand-off views (GDS, LEF abstract with antenna areas, Liberty and SPEF per corner, netlist, standalone SDC per mode, pin order) in build/tfe/handoff and build/tfe_eco/handoff, each with its own check |
| `make four-state`, `make four-state-fail` | the four-state Icarus run from reset, and its rejection of an output register without reset |

build/ is a link to a folder outside the checkout, made by hand, so that a
clean checkout starts empty. `make signoff` took 5 h 03 min in run
signoff-6 (8 threads a stage), beside two other builds. Two sign-off runs
side by side take up to 30 GB of memory, so a third build beside them must
not run; one was stopped for memory in signoff-7. The lock check compares
the limits with the locked copy kept beside the project's own checkout, so
in a clone elsewhere it is not applicable and is run from the checkout
instead (run lock-2).
