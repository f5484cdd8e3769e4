# Climate-TFE

Climate-TFE is the STL timing and frame emission unit of an ATSC 3.0 exciter
chip. It receives the studio-to-transmitter tunnel from the IP front end,
rebuilds lost tunnel packets from column parity, hands baseband packets to the
modulator, and turns each timing packet into a bootstrap that starts on an
exactly scheduled sample, followed by the modulator's symbols with their guard
intervals and the TxID overlay, at 6.912 Msps to the upconverter. It is
hardened flat in IHP SG13G2 as level `tfe` (top module `climate_tfe`) at
103.68 MHz, with ten kit SRAMs.

![Routed layout of the frozen level, run signoff-8](runs/layout.png)

Both levels are **signed off** by one `make signoff` from a clean clone at
commit b644a95 (run signoff-8): the sign-off command ended SIGNOFF PASS on
the frozen level (28 checks) and on the kit update ECO (29 checks, under
the late rules), with DRC and LVS included, and the project's own checks and
the hand-off views of both levels passed. The lock is compared only from the
project's own checkout, where it passes (run lock-3). The outline is frozen
in the flow settings at a die of 3,354.24 x 2,245.32 um, and its area is a
goal of the locked limits. Both levels meet the flow's own margins of
+0.10 ns setup and +0.05 ns hold at sign-off.

A rebuild gives the same design. A second build of b644a95 (run rebuild-3)
gave every frozen stage file equal byte for byte to signoff-8's, and the
frozen level up to its second repair round equal to signoff-6's; two builds
of the earlier flow gave equal files at both levels (run records 20 and 22).

Release 1.0 is the design of commit b644a95, whose later commits change only
documents: `signoff run --release` ended SIGNOFF PASS at both levels on the
databases of signoff-8 (runs release-3, 29 checks, and release-4, 30 checks
under the late rules), with nothing open.

The table gives each target with the latest measured figure, the run that
produced it and the commit of the files that run used. Runs are described in
[runs/](runs/). runs/signoff.csv holds the figures that the sign-off command
recorded in signoff-8.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, func and shift | slack >= 0 (flow target +0.10 ns) | +0.228 ns (sign-off, extracted) | signoff-8, b644a95 |
| Hold, all corners, both modes | slack >= 0 (flow target +0.05 ns) | +0.097 ns (sign-off, fast corner) | signoff-8, b644a95 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (worst 46.7 fF of 64 fF at an SRAM output, slow corner) | signoff-8, b644a95 |
| Clock-pin slew at typical | <= 150 ps | 125.7 ps | signoff-8, b644a95 |
| Port skew at the port registers | <= 0.5 ns | 0.266 ns | signoff-8, b644a95 |
| Core insertion delay | <= 3.0 ns | 2.589 ns latest sink (own script), 2.209 ns mean (sign-off figure) | signoff-8, b644a95 |
| Core clock skew, all sinks | <= 0.6 ns | 0.467 ns (own script), 0.403 ns (sign-off figure) | signoff-8, b644a95 |
| SRAM clock lead | about 0.2 ns | 0.018 to 0.197 ns before the register mean | signoff-8, b644a95 |
| `ifft_` to `duc_` latency | <= 4 cycles | asserted by the bench in every frame run, passes | signoff-8, b644a95 |
| First bootstrap sample on the scheduled sample, preamble with no gap | exact | asserted by the bench, passes | signoff-8, b644a95 |
| Sample interval on `duc_` | 15 cycles | 15.000 | signoff-8, b644a95 |
| Ingress words per cycle of `tun_tvalid` | >= 1.0 | 1.000 within bursts of one matrix (R16) | signoff-8, b644a95 |
| Static IR drop per rail | <= 3% | 0.078%, fed at the TopMetal2 crossings at 180 um | signoff-8, b644a95 |
| Power on the sustained workload | (figure) | 66.8 mW | signoff-8, b644a95 |
| Die area | 7,531,000 to 7,531,700 um2 | 7,531,342 um2 (3,354.24 x 2,245.32 um) | signoff-8, b644a95 |
| Utilisation | 52% | 51.98% planned at the floorplan, 51.68% routed | signoff-8, b644a95 |
| Outline aspect | 3:2 | 3,334.08 x 2,222.64 um core | signoff-8, b644a95 |
| Cells after synthesis | planned 31,000 | 114,001 with buffers, 53,420 logic cells | signoff-8, b644a95 |
| DRC, LVS | clean | clean | signoff-8, b644a95 |
| Line and branch coverage | >= 90% | 98.4% lines, 96.3% branches | signoff-8, b644a95 |
| Mutants caught | 85% of all, 70% of control | 26 of 30, 16 of 20 control (survivors in run record 4) | signoff-8, b644a95 |
| Scan shift through every chain | all chains | 17 chains flush (16 x 657 or 658, 1 x 293) | signoff-8, b644a95 |
| Four-state run, no unknown control output | none | passes; rejects an output register without reset | signoff-8, b644a95 |
| Rebuild of the same commit | equal databases | every frozen stage file equal in two builds | signoff-8, rebuild-3, b644a95 |
| After ECO: banned instances | 0 | 0 of 345,493 instances; the frozen database has 45,495 | signoff-8, b644a95 |
| After ECO: setup, hold under the late rules | slack >= 0 (flow targets +0.10, +0.05 ns) | setup +0.156 ns, hold +0.102 ns (both flow targets met) | signoff-8, b644a95 |
| After ECO: slew, capacitance, fanout, port skew, clock slew | limits | pass; port skew 0.168 ns, clock slew 132.4 ps, worst 61.9 fF of 64 fF | signoff-8, b644a95 |
| After ECO: core insertion delay and skew (own script, late rules) | <= 3.0 ns, <= 0.6 ns | 2.628 ns latest sink, 0.383 ns skew (0.365 ns sign-off figure) | signoff-8, b644a95 |
| After ECO: SRAM clock lead | about 0.2 ns | -0.028 to 0.159 ns before the register mean (guard SRAMs up to 0.028 ns after it); guard read paths +0.576 ns setup, inputs +0.248 ns hold | signoff-8, b644a95 |
| After ECO: static IR drop, power | <= 3%, (figure) | 0.079%, 67.8 mW | signoff-8, b644a95 |
| After ECO: utilisation | 52% at freeze | 53.59% routed, after the swap's growth | signoff-8, b644a95 |
| After ECO: frozen ports, pins, outline, logic, clock tree | unchanged | passes, with 765 registers behind the remapped cells and the 3 moved tree buffers excepted (272 names) | signoff-8, b644a95 |
| After ECO: scan shift | all chains | 17 chains flush | signoff-8, b644a95 |
| After ECO: DRC, LVS | clean | clean; SIGNOFF PASS, 29 checks | signoff-8, b644a95 |
| Hand-off views, both levels | own checks pass | every view check passes at both levels, and each check rejects its bad input (run on the frozen views) | signoff-8, b644a95 |

## Closed and open

Every target of the table is met at both levels, and signoff/pending has no
rows. These items remain open or weak:

- The flow's margins hold at both levels only by the third repair round of
  the frozen level, which signoff-8 added: after the second round two scan
  data inputs of the boot3 read registers stood at +0.047 ns of hold, as in
  signoff-6, and the third round took them to +0.35 ns (run record 22). Six
  frozen endpoints lie under +0.10 ns of hold, the worst at +0.097 ns.
- The bench catches 26 of the 30 mutants over all modules and 16 of the 20
  in control logic, where the sign-off command proved the other four
  equivalent. The bench now asserts the recovery time of a column, but that
  bound does not catch survivor 8, and no assertion was written for survivor
  16 (clock gate test enable), since the bench works at the ports only. The
  survivors and their reasons are listed in runs/04_mutants.rst.
- signoff-4 and signoff-5 parted at the clock tree on one flip-flop's
  orientation. On this machine four runs of that stage, and five whole
  builds of the frozen level (signoff-6, rebuild-2, signoff-7, signoff-8,
  rebuild-3), gave the same clock tree database; the other result came from
  another machine, and its cause was not found (run records 20 and 22).
- The guard SRAMs are clocked 0.018 to 0.046 ns before the register mean at
  the frozen level and up to 0.028 ns after it after the ECO, against the
  plan's lead of about 0.2 ns. Their read paths keep +0.728 ns (frozen) and
  +0.576 ns (ECO) of setup and their inputs +0.248 ns of hold, so the lead is
  not needed there (run record 22, doc/eco.rst).
- After the ECO the worst SRAM output load is 61.9 fF of the 64 fF limit
  (`u_matrix0` `A_DOUT[25]`), against 47.6 fF in signoff-6. The repair stage
  buffers SRAM outputs over 48 fF before its last reroute, and an output
  that the reroute lengthens is judged only by the limit check after it.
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
case, and the early sign-off on the placed database; 15 min 45 s on a clean
clone in run ci-12, with the machine otherwise idle). Other targets:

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
clean checkout starts empty. `make signoff` took 4 h 02 min in run
signoff-8 (8 threads a stage), beside a second build of the frozen level and,
for its last hour, the two release runs. Two sign-off runs
side by side take up to 30 GB of memory, so a third build beside them must
not run; one was stopped for memory in signoff-7. The lock check compares
the limits with the locked copy kept beside the project's own checkout, so
in a clone elsewhere it is not applicable and is run from the checkout
instead (run lock-2).
