# Climate-TFE

Climate-TFE is the STL timing and frame emission unit of an ATSC 3.0 exciter
chip. It receives the studio-to-transmitter tunnel from the IP front end,
rebuilds lost tunnel packets from column parity, hands baseband packets to the
modulator, and turns each timing packet into a bootstrap that starts on an
exactly scheduled sample, followed by the modulator's symbols with their guard
intervals and the TxID overlay, at 6.912 Msps to the upconverter. It is
hardened flat in IHP SG13G2 as level `tfe` (top module `climate_tfe`) at
103.68 MHz, with ten kit SRAMs.

![Routed layout, run route-10](runs/layout.png)

The frozen level is **signed off** on run route-10: the sign-off command
ended SIGNOFF PASS on its database and GDS (commit f4b9288), every check run,
DRC and LVS included. Route-10 is the database of run signoff-3, one `make
signoff` from a clean checkout at 5313bf5, with one more round of the repair
stage, which now also sizes up drivers within 5% of their capacitance limit.
Signoff-3 itself passed 27 checks and missed one register output's
capacitance limit by 0.7 fF. A full `make signoff` at f4b9288 or later, which
would run the margin in both repair rounds, has not been run. The clock skew
target is met by padding the early clock subtrees on the routed design
(0.517 ns).

The kit update ECO is **signed off** as well: its sign-off run on the ECO
database of signoff-3, run alone (eco-8), ended SIGNOFF PASS with every
check, DRC, LVS, frozen and slack under the late rules included. Its first
sign-off run, beside the frozen level's in signoff-3, had been stopped by the
out-of-memory killer. The project's own clock report misses its skew target
on the ECO database under the late rules (0.630 ns), as signoff/pending
records.

The table gives each target with the latest measured figure, the run that
produced it and the commit of the files that run used. Runs are described in
[runs/](runs/). runs/signoff.csv holds the figures that the sign-off command
recorded for route-10 and eco-8.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, func and shift | slack >= 0 | +0.164 ns (sign-off, extracted) | route-10, f4b9288 |
| Hold, all corners, both modes | slack >= 0 | +0.052 ns (sign-off) | route-10, f4b9288 |
| Slew, capacitance, fanout | Liberty and SDC limits | met (worst 47.2 fF of 64 fF at an SRAM output); signoff-3 had one register output at 300.7 fF against 300 fF | route-10, f4b9288; signoff-3, 5313bf5 |
| Clock-pin slew at typical | <= 150 ps | 134.4 ps | route-10, f4b9288 |
| Port skew at the port registers | <= 0.5 ns | 0.238 ns | route-10, f4b9288 |
| Core insertion delay | <= 3.0 ns | 2.552 ns latest sink (own script), 2.205 ns mean (sign-off figure) | route-10, f4b9288 |
| Core clock skew, all sinks | <= 0.6 ns | 0.517 ns (own script), 0.403 ns (sign-off figure) | route-10, f4b9288 |
| SRAM clock lead | about 0.2 ns | 0.175 to 0.279 ns before the register mean | route-10, f4b9288 |
| `ifft_` to `duc_` latency | <= 4 cycles | asserted by the bench in every frame run, passes | route-10, f4b9288 |
| First bootstrap sample on the scheduled sample, preamble with no gap | exact | asserted by the bench, passes | route-10, f4b9288 |
| Sample interval on `duc_` | 15 cycles | 15.000 | route-10, f4b9288 |
| Ingress words per cycle of `tun_tvalid` | >= 1.0 | 1.000 within bursts of one matrix (R16) | route-10, f4b9288 |
| Static IR drop per rail | <= 3% | 0.079%, fed at the TopMetal2 crossings at 180 um | route-10, f4b9288 |
| Power on the sustained workload | (figure) | 66.8 mW | route-10, f4b9288 |
| Utilisation | 52% | 51.60% routed | route-10, f4b9288 |
| Outline aspect | 3:2 | 3334.08 x 2222.64 um core | route-10, f4b9288 |
| Cells after synthesis | planned 31,000 | 114,001 with buffers, 53,420 logic cells | route-10, f4b9288 |
| DRC, LVS | clean | clean | route-10, f4b9288 |
| Line and branch coverage | >= 90% | 98.4% lines, 96.3% branches | route-10, f4b9288 |
| Mutants caught | 85% of all, 70% of control | 26 of 30, 16 of 20 control | route-10, f4b9288 |
| Scan shift through every chain | all chains | 17 chains flush (16 x 657 or 658, 1 x 293) | route-10, f4b9288 |
| Four-state run, no unknown control output | none | passes | tests/four_state, 8a0d256 |
| After ECO: banned instances | 0 | 0 of 345,359 instances; the frozen database has 45,496 | signoff-3, 5313bf5 |
| After ECO: setup, hold, port skew, electrical under the late rules | limits | setup +0.151 ns, hold +0.051 ns, port skew and electrical pass | eco-8 on signoff-3, 5313bf5 |
| After ECO: frozen ports, pins, outline, logic, clock tree | unchanged | passes | eco-8 on signoff-3, 5313bf5 |
| After ECO: DRC, LVS | clean | clean; SIGNOFF PASS | eco-8 on signoff-3, 5313bf5 |
| After ECO: core clock skew (own script) | <= 0.6 ns | 0.630 ns: missed | signoff-3, 5313bf5 |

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
global placement with its floorplan check, and the early sign-off on the placed
database; 14 minutes on a clean clone). Other targets:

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
| `tests/four_state/run.sh` | the four-state Icarus run from reset |

build/ is a link to a folder outside the checkout, made by hand, so that a
clean checkout starts empty. `make signoff` takes about three and a half
hours on 8 threads and up to 30 GB of memory while the two sign-off runs go
side by side. A third sign-off run beside them ran out of memory in run
signoff-3.
