# Climate-TFE

Climate-TFE is the STL timing and frame emission unit of an ATSC 3.0 exciter
chip. It receives the studio-to-transmitter tunnel from the IP front end,
rebuilds lost tunnel packets from column parity, hands baseband packets to the
modulator, and turns each timing packet into a bootstrap that starts on an
exactly scheduled sample, followed by the modulator's symbols with their guard
intervals and the TxID overlay, at 6.912 Msps to the upconverter. It is
hardened flat in IHP SG13G2 as level `tfe` (top module `climate_tfe`) at
103.68 MHz, with ten kit SRAMs.

![Routed layout of release 1.1's frozen level, run signoff-15](runs/layout.png)

## Releases

**Release 1.0** (commit f48d0be) is signed off. One `make signoff` from a
clean clone of f48d0be (run signoff-10) ended SIGNOFF PASS on the frozen
level (28 checks) and on the kit update ECO (29 checks, under the late
rules), with DRC and LVS included, and the project's own checks and the
hand-off views of both levels passed; `signoff run --release` passed at both
levels on those databases (runs release-5 and release-6). That sign-off was
against the limits before the power goal and the bench lock of release 1.1.
To rebuild it, check out f48d0be in a clean clone and run `make signoff`;
the lock check then reports the newer locked limits, which that commit does
not hold.

**Release 1.1** (clock gating for power, at the frozen outline, clock and
targets, and the mends of seven defects found at the ports) is **signed off
at both levels** (SIGNOFF PASS), and the project's own checks pass at both.
Its RTL puts eleven more register groups behind
clock gates (4,114 flip-flops, 17.1 mW of release 1.0's register power,
specification section "Clock gates"), its clock tree clones each gate at
its leaf buffers with a distribution of its own, `scan_en` is timed in the
shift mode, and the locked limits add a goal of at most 50.0 mW at both
levels.

The RTL also mends seven defects at the ports (run records 30 and 34): a
malformed data packet no longer acts by its SN, parity right behind its
column's last row is dropped and counted, the column wait stands still while
any descriptor of the pointer is out, so `bb_tready` back-pressure never runs
it out, a `boot_start` during a bootstrap restarts it, a cut no longer counts
an underflow for the next frame's sample 0, and a lossless stream of 4-word
packets or longer is taken at one word a cycle. The bench has twelve runs,
and the runs for these defects fail on the RTL before the mends (runs
bench-23 and signoff-15).

The frozen level was built from an empty build folder in a clean clone (run
signoff-15, run record 34) and signed off at commit 8d55290: SIGNOFF PASS
with 28 checks, DRC and LVS included, at **39.7 mW** on the workload against
the goal of 50.0 mW (66.8 mW in release 1.0). The project's own checks and
the hand-off views of that level pass, the clock report at 2.519 ns of
insertion and 0.510 ns of skew. The same database was judged again at
1cd3e73 (run signoff-16, run record 35), SIGNOFF PASS with 28 checks and
every recorded figure unchanged.

The ECO level of the same frozen database was built again and signed off
at commit 1cd3e73 (run signoff-16, run record 35): SIGNOFF PASS with 29
checks under the late rules, DRC and LVS included, at **41.0 mW**, setup
+0.081 ns, hold +0.0998 ns and port skew 0.342 ns. The project's clock
report passes with 2.738 ns of insertion and 0.573 ns of skew over all
sinks, and the scan shift, utilisation and hand-off view checks pass. A
tree buffer that the ECO moves across an SRAM leaves a copy in its old
place for its other loads, and the repair rounds pad capture clocks where
setup needs it, no later than 0.55 ns after the earliest sink
(doc/eco.rst). `signoff run --release` then passed with nothing open on
the frozen database (run release-8, at 7c1c871) and on signoff-16's ECO
database (run release-10, 30 checks, at 94fc6b2, where only documents and
comments had changed since 1cd3e73).

A rebuild on one machine gives the same design. A second build of f48d0be
(run rebuild-4) gave every stage file of both levels, through both GDS
files, equal byte for byte to signoff-10's. Another machine built the same
flow earlier (b644a95, signoff-8 and rebuild-3) with one flip-flop mirrored
otherwise at the clock tree stage, and the two results differ from there on
by up to 0.038 ns of slack, inside the margins (run records 20, 22 and 23).
The build path, the environment and the cores bound to the process do not
change the clock tree stage (run record 28).

The table gives release 1.1's figures beside release 1.0's. Figures marked
signoff-15 are from commit 8d55290 (frozen level), and those marked
signoff-16 are from commit 1cd3e73 (ECO level).

| Target | Limit | Release 1.1 | Release 1.0 | Run, commit (1.1) |
|---|---|---|---|---|
| Power on the sustained workload, frozen | <= 50.0 mW (goal) | 39.7 mW | 66.8 mW | signoff-15, 8d55290 |
| Power on the sustained workload, ECO | <= 50.0 mW (goal) | 41.0 mW | 67.8 mW | signoff-16, 1cd3e73 |
| Power by group: clock tree, registers, logic, SRAMs | (figure) | 17.6, 20.9, 1.2, 0.08 mW | 27.4, 37.9, 1.3, 0.08 mW | signoff-15, 8d55290 |
| Register power by unit: tunnel, scheduler, parser, register block | (figure) | 9.4, 0.95, 0.34, 0.73 mW (before the port mends) | 20.3, 4.7, 1.8, 1.7 mW | power-1, 19e9147 |
| Setup and hold at sign-off | slack >= 0 | +0.329 ns, +0.0997 ns (fast corner) | +0.215, +0.096 ns | signoff-15, 8d55290 |
| Structure, slew, capacitance, fanout | no violation | pass | pass | signoff-15, 8d55290 |
| Clock-pin slew at typical | <= 150 ps | 63.7 ps | 131.0 ps | signoff-15, 8d55290 |
| Port skew at the port registers | <= 0.5 ns | 0.250 ns | 0.267 ns | signoff-15, 8d55290 |
| Core insertion delay and skew, all sinks (own script) | <= 3.0 ns, <= 0.6 ns | 2.519 ns, 0.510 ns; register mean 2.268 ns; SRAM lead 0.062 to 0.258 ns | 2.598 ns, 0.539 ns; 0.185 to 0.263 ns | signoff-15, 8d55290 |
| Core skew over the registers (sign-off figure) | (figure) | 0.396 ns | 0.414 ns | signoff-15, 8d55290 |
| Static IR drop per rail | <= 3% | 0.086% | 0.077% | signoff-15, 8d55290 |
| DRC, LVS, equivalence, gate simulation, crossings, routing, antenna | clean, pass | pass | pass | signoff-15, 8d55290 |
| Utilisation | 52% | 51.93% routed | 51.67% routed | signoff-15, 8d55290 |
| Cells after synthesis | (figure) | 114,176 with buffers, 53,622 logic cells | 114,001, 53,420 | signoff-15, 8d55290 |
| Bench on the RTL | pass | twelve runs pass, bench_cycles 827,608; the runs for the seven defects fail on the RTL before the mends | nine runs pass, 827,608 | signoff-15, 8d55290; bench-23; run record 34 |
| Ingress words per cycle of `tun_tvalid`, lossless, 4-word packets and up | >= 1.0 | 1.000 at 4, 5, 6, 7, 8, 10 and 12 words and a 4 to 7 mix | 0.294 at 4 words, 1.000 from 10 | func-23, 15cde6e |
| Line and branch coverage | >= 90% | 98.0%, 95.4% | 98.4%, 96.3% | signoff-15, 8d55290 |
| Mutants caught | 85% of all, 70% of control | 27 of 30, 18 of 20 (survivors 22, 23, 29, 104, 107); with the stream case of 0c97f0a 19 of 20 (104 left, run record 34) | 27 of 30, 16 of 20 | signoff-15, 8d55290; mut-34 and release-8, 0c97f0a and 7c1c871 |
| Gate enables cover their registers | all | 11 of 11 proved, both bad enables rejected | (one gate, not proved) | signoff-15, 8d55290 |
| Gates, gated flops and enable cones in the netlist | table | 12 gates, all pass | 1 gate, 2,007 flops | signoff-15, 8d55290 |
| `scan_en` timed in the shift mode | slack >= 0 | shift-mode setup +30.29 ns and hold +0.0997 ns at sign-off | not timed | signoff-15, 8d55290 |
| Scan shift through every chain | all chains | 17 chains flush; the bad netlists fail as expected | 17 chains | signoff-15, 8d55290 |
| Four-state run, hand-off views | pass | pass, every bad input rejected | pass | signoff-15, 8d55290 |
| ECO level: sign-off | SIGNOFF PASS | PASS, 29 checks under the late rules, DRC and LVS included | PASS, 29 checks | signoff-16, 1cd3e73 |
| ECO level: setup, hold, port skew, clock-pin slew | slack >= 0, <= 0.5 ns, <= 150 ps | +0.081 ns, +0.0998 ns, 0.342 ns, 64.0 ps | +0.194, +0.103 ns, 0.173 ns, 132.2 ps | signoff-16, 1cd3e73 |
| ECO level: power by group: clock tree, registers, logic, SRAMs | (figure) | 18.3, 20.9, 1.7, 0.08 mW | | signoff-16, 1cd3e73 |
| ECO level: IR drop, utilisation, banned instances | <= 3%, 52% at freeze, 0 | 0.094%, 54.41% routed, 0 of 345,809 | 0.080%, 53.56%, 0 | signoff-16, 1cd3e73 |
| ECO level: core insertion delay and skew, all sinks (own script, late rules) | <= 3.0 ns, <= 0.6 ns | 2.738 ns, 0.573 ns; SRAM lead 0.023 to 0.215 ns; sign-off figure over the registers 0.528 ns | 2.609 ns, 0.422 ns | signoff-16, 1cd3e73 |
| ECO level: scan shift, hand-off views | all chains, pass | 17 chains flush; every view check passes | pass | signoff-16, 1cd3e73 |

## Release 1.0

The table gives each target with the latest measured figure, the run that
produced it and the commit of the files that run used. Runs are described in
[runs/](runs/). runs/signoff.csv holds the figures that the sign-off command
recorded for release 1.1's two levels in signoff-16, the frozen level's
equal to signoff-15's; those of signoff-10 are in its commit, f48d0be.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, func and shift | slack >= 0 (flow target +0.10 ns) | +0.215 ns (sign-off, extracted) | signoff-10, f48d0be |
| Hold, all corners, both modes | slack >= 0 (flow target +0.05 ns) | +0.096 ns (sign-off, fast corner) | signoff-10, f48d0be |
| Slew, capacitance, fanout | Liberty and SDC limits | met (worst 47.2 fF of 64 fF at an SRAM output, slow corner) | signoff-10, f48d0be |
| Clock-pin slew at typical | <= 150 ps | 131.0 ps | signoff-10, f48d0be |
| Port skew at the port registers | <= 0.5 ns | 0.267 ns | signoff-10, f48d0be |
| Core insertion delay | <= 3.0 ns | 2.598 ns latest sink (own script), 2.211 ns mean (sign-off figure) | signoff-10, f48d0be |
| Core clock skew, all sinks | <= 0.6 ns | 0.539 ns (own script), 0.414 ns (sign-off figure) | signoff-10, f48d0be |
| SRAM clock lead | about 0.2 ns | 0.185 to 0.263 ns before the register mean | signoff-10, f48d0be |
| `ifft_` to `duc_` latency | <= 4 cycles | asserted by the bench in every frame run, passes | signoff-10, f48d0be |
| First bootstrap sample on the scheduled sample, preamble with no gap | exact | asserted by the bench, passes | signoff-10, f48d0be |
| Sample interval on `duc_` | 15 cycles | 15.000 | signoff-10, f48d0be |
| Ingress words per cycle of `tun_tvalid` | >= 1.0 | 1.000 within bursts of one matrix (R16) | signoff-10, f48d0be |
| Static IR drop per rail | <= 3% | 0.077%, fed at the TopMetal2 crossings at 180 um | signoff-10, f48d0be |
| Power on the sustained workload | (figure) | 66.8 mW | signoff-10, f48d0be |
| Die area | 7,531,000 to 7,531,700 um2 | 7,531,342 um2 (3,354.24 x 2,245.32 um) | signoff-10, f48d0be |
| Utilisation | 52% | 51.98% planned at the floorplan, 51.67% routed | signoff-10, f48d0be |
| Outline aspect | 3:2 | 3,334.08 x 2,222.64 um core | signoff-10, f48d0be |
| Cells after synthesis | planned 31,000 | 114,001 with buffers, 53,420 logic cells | signoff-10, f48d0be |
| DRC, LVS | clean | clean | signoff-10, f48d0be |
| Line and branch coverage | >= 90% | 98.4% lines, 96.3% branches | signoff-10, f48d0be |
| Mutants caught | 85% of all, 70% of control | 27 of 30, 16 of 20 control (survivors in run record 4) | signoff-10, f48d0be |
| Scan shift through every chain | all chains | 17 chains flush (16 x 657 or 658, 1 x 293); a netlist with the clock gate's test enable inverted fails on exactly the 5 chains holding its 2,007 flops | signoff-10, f48d0be |
| Four-state run, no unknown control output | none | passes; rejects an output register without reset | signoff-10, f48d0be |
| Rebuild of the same commit | equal databases | every stage file of both levels equal in two builds on one machine | signoff-10, rebuild-4, f48d0be |
| After ECO: banned instances | 0 | 0 of 345,452 instances; the frozen database has 45,492 | signoff-10, f48d0be |
| After ECO: setup, hold under the late rules | slack >= 0 (flow targets +0.10, +0.05 ns) | setup +0.194 ns, hold +0.103 ns (both flow targets met) | signoff-10, f48d0be |
| After ECO: slew, capacitance, fanout, port skew, clock slew | limits | pass; port skew 0.173 ns, clock slew 132.2 ps, worst 48.0 fF of 64 fF | signoff-10, f48d0be |
| After ECO: core insertion delay and skew (own script, late rules) | <= 3.0 ns, <= 0.6 ns | 2.609 ns latest sink, 0.422 ns skew (0.337 ns sign-off figure) | signoff-10, f48d0be |
| After ECO: SRAM clock lead | about 0.2 ns | 0.143 to 0.229 ns before the register mean | signoff-10, f48d0be |
| After ECO: static IR drop, power | <= 3%, (figure) | 0.080%, 67.8 mW | signoff-10, f48d0be |
| After ECO: utilisation | 52% at freeze | 53.56% routed, after the swap's growth | signoff-10, f48d0be |
| After ECO: frozen ports, pins, outline, logic, clock tree | unchanged | passes, with 765 registers behind the remapped cells and the 3 moved tree buffers excepted (272 names) | signoff-10, f48d0be |
| After ECO: scan shift | all chains | 17 chains flush | signoff-10, f48d0be |
| After ECO: DRC, LVS | clean | clean; SIGNOFF PASS, 29 checks | signoff-10, f48d0be |
| Hand-off views, both levels | own checks pass | every view check passes at both levels, and each check rejects its bad input (run on the frozen views) | signoff-10, f48d0be |

## Closed and open

Release 1.1's RTL, bench and function checks are complete, and both levels
end SIGNOFF PASS, the frozen level in signoff-15 and signoff-16 and the ECO
level in signoff-16. These items remain open or weak:

- `make signoff` was not run as one command for release 1.1. The frozen
  level was built by `make gds` in signoff-15, restarted at the repair
  stage at a later commit. Signoff-16 copied that build folder into a clean
  clone of 1cd3e73, where the frozen stamps matched, built the ECO on it
  and ran the sign-off targets of each level.
- The ECO's skew over all sinks, 0.573 ns, is 0.027 ns inside the target.
  Its latest sink is a tunnel ingress register behind the repeater that the
  ECO adds at the parity SRAM, and its earliest the guard2 SRAM clock pin.
- Of the design review's findings, F2 (aim the SRAM lead at its band) is
  not changed. The SRAM leads are 0.062 to 0.258 ns at the frozen level
  (signoff-15) and 0.023 to 0.215 ns at the ECO level (signoff-16).
- Control mutant 104 survives: it sets an action entry that is always
  written again before it is read, so no stimulus can see it, and the
  sign-off command's own proof of it ran out of time. The bench cases for
  the column wait and the drain reload start their `bb_tready` stalls at
  fixed `bb_` word counts, so a change of the reassembly pipeline's depth
  would leave them passing without testing what they were written for.
- The ECO's useful skew pads capture leaves before the setup repair, so it
  also pads leaves that sizing alone might have mended (14 leaves, 20 pads
  in signoff-16's first round).
- The Murphi pipeline model of the mended admission rules explores its
  whole state space with no property failure or deadlock but misses three
  covers (doc/protocol_model.rst), and the reference model does not model
  the drain that a long malformed packet can force.

For release 1.0, every target of its table is met at both levels. These
items remain open or weak:

- The clock tree stage gives one result on each machine: the machine of
  signoff-10 and that of signoff-8 mirrored `u_bootstrap.u_rotator.q_1[6]`
  differently after `optimize_mirroring`, at the same thread count. Every
  build on one machine was equal byte for byte (signoff-6, rebuild-2,
  signoff-7, signoff-8 and rebuild-3 on one; signoff-9, signoff-10 and
  rebuild-4 on the other). The cause inside the step was not found, and the
  flow was not changed. Over the two results slack moved by at most
  0.038 ns (run record 23).
- The flow's margins hold at both levels only by the third repair round of
  the frozen level. Its worst hold endpoint is at +0.096 ns, and the own
  skew figure of the frozen level is 0.539 ns of the 0.6 ns limit, widened
  by the SRAMs' lead.
- The bench catches 27 of the 30 mutants over all modules and 16 of the 20
  in control logic, where the sign-off command proved the other four
  equivalent. Survivor 8 is now caught by the recovery pairs. Survivor 16
  (clock gate test enable) cannot be seen at the ports in the RTL, and the
  property is checked on the netlist by the scan shift simulation's bad
  case instead; it stays a survivor of the draw. Survivors 21 and 22 and
  the control survivors are listed with their reasons in runs/04_mutants.rst.
- After the ECO's last repair round the flow's own session reads -0.159 ns
  on the path from `scan_en` to a scan enable in the ring node, which it
  times at the functional clock because it leaves `scan_en` free. Sign-off
  holds `scan_en` constant in both modes, so the path is not timed there.
  Release 1.1 times it in the shift mode (run scan-en). The same round reads three fanout limits over because it counts antenna
  diodes as loads; sign-off does not.
- The repair stage buffers SRAM outputs over 48 fF before its last reroute,
  and a reroute can load an unbuffered output more. In signoff-8 one output
  went from 30.9 to 56.4 fF of wire after the ECO's last reroute moved its
  Metal3 run to other tracks (doc/eco.rst); in signoff-10 the worst is
  48.0 fF.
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
| tb/ | self-checking Verilator testbench `tfe_tb` (twelve runs) |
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
Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, SymbiYosys with
Yices for the clock gate proofs, and rumur for the Murphi models. The IHP
SG13G2 PDK is read from `$PDK_ROOT` and the platform views from
`$FLOW_HOME/platforms/ihp-sg13g2`; run-time copies go under build/.

## Use

The test command, which CI runs, is `.ci/run` (it calls `make ci`: the
function checks of `signoff run` with coverage and mutants, the flow through
global placement with its floorplan check, the four-state run with its bad
case, and the early sign-off on the placed database; 17 min 25 s on a clean
clone in run ci-19, at low priority beside a sign-off run). Other targets:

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
| `make gate-proofs`, `make gate-proofs-fail` | one-step induction proofs (SymbiYosys) that every clock gate enable of the RTL covers the writes of its register group, with the gates held open, and the rejection of two bad enables with traces from reset |
| `make check-clock-gates`, `make check-clock-gates-fail` | the gates, gated flops and enable cones of a synthesis netlist (`GATE_NETLIST`, default build/tfe/1_synth.v) against tests/cases/clock_gates.tsv for `GATE_RELEASE` (default 1.1), and the rejection of known bad tables and netlists |
| `make register-activity` | idle core_clk edges of every register group on the workload, joined to a power report's flops (`POWER_REPORT`) |
| `make gate-trial` | the planned gates put into a placed release 1.0 database (`TRIAL_PLACED`), with the clock tree stage and its clock report (run with its own `BUILD_DIR`) |

build/ is a link to a folder outside the checkout, made by hand, so that a
clean checkout starts empty. `make signoff` took 3 h 55 min in run
signoff-10 (8 threads a stage), beside a second build of both levels and,
for its last hour, the release run of the frozen level. Two sign-off runs
side by side take up to 30 GB of memory, so a third build beside them must
not run; one was stopped for memory in signoff-7. The lock check compares
the limits with the locked copy kept beside the project's own checkout, so
in a clone elsewhere it is not applicable and is run from the checkout
instead (run lock-2).
