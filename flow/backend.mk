# ============================================================================
# backend.mk : clock tree, routing, GDS and own sign-off checks
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_ROOT_BUFFER        := sg13g2_buf_16
export CTS_BUFFERS            := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# Liberty allows 8 loads a pin, clock pins included
export CTS_CLUSTER_SIZE       := 8
export CTS_CLUSTER_DIAMETER   := 60
export CTS_BUF_DISTANCE       := 700
# Clock nets on Metal4 and Metal5, which also carry them over the SRAMs
export CTS_MIN_LAYER          := Metal4
export CTS_LEAF_BUFFER        := sg13g2_buf_8
# Each SRAM gets its own buffer at its clock pin and leads the registers
# within CTS_SRAM_RADIUS um of the pin by CTS_SRAM_LEAD ns
export CTS_SRAM_BUFFER        := sg13g2_buf_8
export CTS_SRAM_RADIUS        := 300
export CTS_SRAM_LEAD          := 0.2
export CTS_DELAY_BUFFER       := sg13g2_buf_2
# Clock gates are cloned at their leaf buffers and clocked from a
# distribution of their own, whose roots sit CTS_GATE_ROOT_SHIFT of the way
# from the split point to their groups: nearer the split they left groups up
# to 0.3 ns late, and at the groups their wires slowed the split net and the
# free registers by 0.18 ns (runs gate-trial). A gate over
# CTS_GATE_SPLIT_FLOPS registers is clocked from the split net whole.
export CTS_GATE_SPLIT_FLOPS   := 1024
export CTS_GATE_ROOT_SHIFT    := 0.75
export CTS_GATE_ROUNDS        := 4
# Bottom-level drivers more than CTS_PULL_DISTANCE um from their loads'
# centroid are moved toward it while the latest register gains, at most
# CTS_PULL_STEPS times
export CTS_PULL_STEPS         := 4
export CTS_PULL_DISTANCE      := 500

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export GRT_ADJUST_METAL1      := 0.65
export GRT_ADJUST_METAL2      := 0.65
export GRT_ADJUST_METAL3      := 0.5
export GRT_ADJUST_UPPER       := 0.15
# Slack margins of the repair rounds on the extracted design, in ns. The
# reroute after each round took up to 0.04 ns of slack in run signoff-5 and
# a rebuild moved it by 0.11 ns, so the rounds aim above the flow's targets
# of 0.10 ns setup and 0.05 ns hold at sign-off.
export ROUTE_SETUP_MARGIN     := 0.2
export ROUTE_HOLD_MARGIN      := 0.1
# Slew and capacitance margin of the repair on global-route estimates, in %
export REPAIR_MARGIN          := 35
export MACRO_OUTPUT_BUFFER    := sg13g2_buf_2
# A load pin still over its antenna ratio after the diode rounds gets this
# buffer, whose larger gate takes the long wire
export ANTENNA_BUFFER         := sg13g2_buf_8
# Splits the wire of a driver over its limit that has no larger drive
export SPLIT_BUFFER           := sg13g2_buf_4
export MACRO_OUTPUT_LOAD      := 48
# Drivers this close to their capacitance limit are sized up, in %
export DRIVER_LOAD_MARGIN     := 5
# Hold uncertainty at the SRAM clock pins while hold is repaired, in ns
# (the SDC's 0.05 and 0.15 for rerouting)
export MACRO_HOLD_UNCERTAINTY := 0.2
# Register and SRAM clock pins within these windows of the latest sink, in ns
export CLOCK_PAD_WINDOW       := 0.42
export CLOCK_PAD_SRAM_WINDOW  := 0.5
export CLOCK_SPLIT_DISTANCE   := 150
export FILL_CELLS             := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DRT_END_ITERATION      := 64

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
PYTHON_EXE ?= python3
LAYER_MAP  := $(PLATFORM_DIR)/sg13g2.map
KIT_GDS    := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach cell,$(SRAM_CELLS),$(PLATFORM_DIR)/gds/$(cell).gds)

CTS_VARS   := CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
              CTS_MIN_LAYER CTS_LEAF_BUFFER CTS_SRAM_BUFFER CTS_SRAM_RADIUS CTS_SRAM_LEAD CTS_DELAY_BUFFER CTS_GATE_SPLIT_FLOPS CTS_GATE_ROOT_SHIFT CTS_GATE_ROUNDS CTS_PULL_STEPS CTS_PULL_DISTANCE
ROUTE_VARS := REPAIR_MARGIN MACRO_OUTPUT_BUFFER ANTENNA_BUFFER MACRO_OUTPUT_LOAD DRIVER_LOAD_MARGIN MACRO_HOLD_UNCERTAINTY CLOCK_PAD_WINDOW CLOCK_PAD_SRAM_WINDOW GRT_ADJUST_METAL1 GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER MIN_ROUTING_LAYER MAX_ROUTING_LAYER

.PHONY: cts groute droute route gds gate-trial layout-image clock-report utilisation scan-shift signoff-scripts signoff-scripts-fail signoff \
        signoff-frozen signoff-eco

cts:    $(B)/6_cts.odb
groute: $(B)/7_grt.odb
droute: $(B)/8_route.odb
route:  $(B)/final.odb
gds:    $(B)/final.gds

# ----------------------------------------------------------------------------
# Stage inputs by content
# ----------------------------------------------------------------------------
$(STAMPS)/cts: $(B)/5_place.odb FORCE
	@$(STAMP) $@ --files $< flow/cts.tcl $(PLACE_FILES) $(SDC_FILE) \
	  --vars $(PLACE_VARS) PLACE_DONT_USE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT $(CTS_VARS)

$(STAMPS)/grt: $(B)/6_cts.odb FORCE
	@$(STAMP) $@ --files $< flow/global_route.tcl $(PLACE_FILES) $(SDC_FILE) \
	  --vars $(PLACE_VARS) PLACE_DONT_USE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT BUFFER_CHAIN_LIMIT CTS_MIN_LAYER $(ROUTE_VARS)

$(STAMPS)/route: $(B)/7_grt.odb FORCE
	@$(STAMP) $@ --files $< flow/detail_route.tcl $(PLACE_FILES) $(SDC_FILE) \
	  --vars $(PLACE_VARS) CTS_MIN_LAYER $(ROUTE_VARS) FILL_CELLS DRT_END_ITERATION

$(STAMPS)/repair: $(B)/8_route.odb FORCE
	@$(STAMP) $@ --files $< flow/route_extract.tcl flow/route_repair.tcl flow/extract.tcl flow/clock_pad.tcl $(PLACE_FILES) $(SDC_FILE) \
	  $(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	  --vars $(PLACE_VARS) PLACE_DONT_USE ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN TNS_END_PERCENT CLOCK_SPLIT_DISTANCE CTS_CLUSTER_SIZE CTS_LEAF_BUFFER SPLIT_BUFFER \
	  CTS_MIN_LAYER $(ROUTE_VARS) FILL_CELLS DRT_END_ITERATION

$(STAMPS)/gds: $(B)/final.def FORCE
	@$(STAMP) $@ --files $< flow/gds.py $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(KIT_GDS) $(LAYER_MAP)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(B)/6_cts.odb: $(STAMPS)/cts
	@$(call run,6_cts,$(OPENROAD) flow/cts.tcl)

$(B)/7_grt_route.odb: $(STAMPS)/grt
	@$(call run,7_grt,env GRT_PASS=route $(OPENROAD) flow/global_route.tcl)

$(B)/7_grt.odb: $(B)/7_grt_route.odb
	@$(call run,7_grt_repair,env GRT_PASS=repair $(OPENROAD) flow/global_route.tcl)

$(B)/8_route.odb: $(STAMPS)/route
	@$(call run,8_route,$(OPENROAD) flow/detail_route.tcl)

$(B)/final.def $(B)/final.v: $(B)/final.odb

# Rerouting after each round leaves a few new misses, which the next round
# repairs on a fresh extraction (runs route-7 and eco-7). The second round's
# reroute left two scan data inputs at +0.047 ns of hold in run signoff-6,
# under the 0.05 ns target, so the frozen level takes a third round. The
# third round's tree edits left two scan data inputs at -0.017 ns of hold in
# run signoff-13, so a fourth round repairs without touching the tree.
$(B)/9_repair.odb: $(STAMPS)/repair
	@$(call run,9_extract,$(OPENROAD) flow/route_extract.tcl)
	@$(call run,9_repair,env CLOCK_PAD=1 REPAIR_OUT=9_repair $(OPENROAD) flow/route_repair.tcl)

$(B)/9_repair_2.odb: $(B)/9_repair.odb
	@$(call run,9_extract_2,env REPAIR_START=$< $(OPENROAD) flow/route_extract.tcl)
	@$(call run,9_repair_2,env CLOCK_PAD=1 REPAIR_START=$< REPAIR_OUT=9_repair_2 $(OPENROAD) flow/route_repair.tcl)

$(B)/9_repair_3.odb: $(B)/9_repair_2.odb
	@$(call run,9_extract_3,env REPAIR_START=$< $(OPENROAD) flow/route_extract.tcl)
	@$(call run,9_repair_3,env CLOCK_PAD=1 REPAIR_START=$< REPAIR_OUT=9_repair_3 $(OPENROAD) flow/route_repair.tcl)

$(B)/final.odb: $(B)/9_repair_3.odb
	@$(call run,9_extract_4,env REPAIR_START=$< $(OPENROAD) flow/route_extract.tcl)
	@$(call run,9_repair_4,env REPAIR_START=$< $(OPENROAD) flow/route_repair.tcl)

$(B)/final.gds: $(STAMPS)/gds
	@$(call run,9_gds,$(PYTHON_EXE) flow/gds.py --def $(B)/final.def --top $(DESIGN_NAME) --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --gds $(KIT_GDS) --out $@)

# ----------------------------------------------------------------------------
# Clock gate trial
# ----------------------------------------------------------------------------
# The planned gates put by a netlist edit into a placed database of release
# 1.0 (TRIAL_PLACED), then the clock tree stage and the clock report on
# placement parasitics. Run with BUILD_DIR of its own.
gate-trial: $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS)
	test -f "$(TRIAL_PLACED)"
	@$(call run,5_gate_trial,env TRIAL_PLACED=$(TRIAL_PLACED) $(OPENROAD) flow/gate_trial.tcl)
	@$(call run,6_cts,$(OPENROAD) flow/cts.tcl)
	env CLOCK_ODB=$(B)/6_cts.odb CLOCK_PARASITICS=placement CLOCK_REPORT=$(B)/reports/clock_report_cts.txt \
	  $(OPENROAD) scripts/clock_report.tcl

# ----------------------------------------------------------------------------
# Own sign-off scripts
# ----------------------------------------------------------------------------
export CLOCK_ODB ?= $(B)/final.odb

clock-report: $(CLOCK_ODB)
	$(OPENROAD) scripts/clock_report.tcl

utilisation: $(B)/final.odb
	openroad -no_init -no_splash -exit -python scripts/utilisation.py --odb $(B)/final.odb \
	  > $(B)/reports/utilisation.txt; status=$$?; cat $(B)/reports/utilisation.txt; exit $$status

scan-shift: $(B)/final.v
	scripts/scan_shift_sim.sh $(B)/final.v $(B)/reports/scan_chains.txt $(B)/scan_shift

signoff-scripts: clock-report utilisation scan-shift gate-proofs check-clock-gates

# Layout picture for runs/ (not part of sign-off)
layout-image: $(B)/final.gds
	$(PYTHON_EXE) scripts/layout_image.py --gds $< --out runs/layout.png

# Each own check must reject a known bad input (tests/cases)
BAD := $(B)/bad
signoff-scripts-fail: $(B)/final.odb $(B)/final.v
	mkdir -p $(BAD)
	GOOD_ODB=$(B)/final.odb BAD_ODB=$(BAD)/late_sram_clock.odb $(OPENROAD) tests/cases/bad_clock.tcl > $(BAD)/bad_clock.log 2>&1
	! env CLOCK_ODB=$(BAD)/late_sram_clock.odb CLOCK_PARASITICS=placement CLOCK_REPORT=$(BAD)/clock_report.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(BAD)/clock_report.log 2>&1
	grep -q "^FAIL  core_clk: " $(BAD)/clock_report.txt
	GOOD_ODB=$(B)/final.odb BAD_ODB=$(BAD)/short_core.odb $(OPENROAD) tests/cases/bad_outline.tcl > $(BAD)/bad_outline.log 2>&1
	! openroad -no_init -no_splash -exit -python scripts/utilisation.py --odb $(BAD)/short_core.odb > $(BAD)/utilisation.txt 2>&1
	grep -q "^FAIL  aspect" $(BAD)/utilisation.txt
	GOOD_ODB=$(B)/final.odb BAD_NETLIST=$(BAD)/broken_chain.v $(OPENROAD) tests/cases/bad_scan_chain.tcl > $(BAD)/bad_scan_chain.log 2>&1
	! scripts/scan_shift_sim.sh $(BAD)/broken_chain.v $(B)/reports/scan_chains.txt $(BAD)/scan_shift > $(BAD)/scan_shift.log 2>&1
	grep -q "^SCAN FAIL  chain 3 " $(BAD)/scan_shift.log
	GOOD_ODB=$(B)/final.odb SCAN_CHAINS=$(B)/reports/scan_chains.txt BAD_CHAINS=$(BAD)/gated_chains.txt \
	  BAD_NETLIST=$(BAD)/inverted_gate.v $(OPENROAD) tests/cases/bad_clock_gate.tcl > $(BAD)/bad_clock_gate.log 2>&1
	! scripts/scan_shift_sim.sh $(BAD)/inverted_gate.v $(B)/reports/scan_chains.txt $(BAD)/scan_shift_gate > $(BAD)/scan_shift_gate.log 2>&1
	sed -n 's/^SCAN FAIL  chain \([0-9]*\) .*/\1/p' $(BAD)/scan_shift_gate.log | diff - $(BAD)/gated_chains.txt
	$(MAKE) gate-proofs-fail check-clock-gates-fail
	@echo "signoff-scripts-fail: every own check rejected its bad input"

# ----------------------------------------------------------------------------
# Sign-off from a clean build
# ----------------------------------------------------------------------------
# The frozen level and the ECO are judged side by side once the frozen GDS
# exists. Every part runs, and the target fails if any part failed.
signoff:
	rm -rf $(B) $(ECO_DIR)
	$(MAKE) gds
	$(MAKE) -k -j2 signoff-frozen signoff-eco

signoff-frozen: $(B)/final.gds
	status=0; \
	signoff run signoff/tfe.toml -j 6 --record || status=1; \
	$(MAKE) -k signoff-scripts signoff-scripts-fail four-state four-state-fail handoff handoff-fails || status=1; \
	exit $$status

signoff-eco: $(B)/final.gds
	status=0; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) -k eco-scripts handoff-eco || status=1; \
	exit $$status
