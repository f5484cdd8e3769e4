# ============================================================================
# eco.mk : late kit and ECO on the routed design
# ============================================================================

ECO_KIT      := build/eco_kit
ECO_DIR      := build/tfe_eco
ECO_START    := $(B)/final.odb
ECO_LOGS     := $(ECO_DIR)/logs
ECO_REPORTS  := $(ECO_DIR)/reports

# A register tree buffer whose loads would be routed further than this (um)
# round an SRAM is moved across it
ECO_MOVE_DETOUR := 500
# Drives the loads across an SRAM from the SRAM's end
ECO_CLOCK_REPEATER := sg13g2_buf_16
# A capture leaf padded for setup stays within this of the register mean
# (ns), or at most as late as the latest register, so that the port skew
# (limit 0.5 ns) does not grow
ECO_SKEW_ROOM := 0.25
# and within this of the earliest sink (ns), SRAM clock pins included, which
# leaves 0.05 ns of the tree's skew target for the routing of the pads
ECO_SKEW_LIMIT := 0.55

CHECK_BANNED := openroad -no_init -no_splash -exit -python eco/check_banned.py \
                --banned $(ECO_KIT)/banned_cells.txt
CHECK_NAMES  := python3 eco/check_names.py
ECO_ENV      := env BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_KIT=$(ECO_KIT) \
                RC_TCL=$(ECO_KIT)/setRC.tcl ECO_MOVE_DETOUR=$(ECO_MOVE_DETOUR) \
                ECO_CLOCK_REPEATER=$(ECO_CLOCK_REPEATER) ECO_SKEW_ROOM=$(ECO_SKEW_ROOM) \
                ECO_SKEW_LIMIT=$(ECO_SKEW_LIMIT)

# Runs an ECO step into its log and shows the end of the log when it fails
eco_run = mkdir -p $(ECO_LOGS) && { /usr/bin/time -f "$(1) %e s %M kB" $(ECO_ENV) $(2) > $(ECO_LOGS)/$(1).log 2>&1 \
          || { tail -40 $(ECO_LOGS)/$(1).log; echo "make: stage $(1) failed, log $(ECO_LOGS)/$(1).log"; exit 1; }; } \
          && grep -h "^eco\|^$(1) .* s .* kB" $(ECO_LOGS)/$(1).log | tee -a $(ECO_LOGS)/times.txt

.PHONY: eco-kit eco eco-check eco-gds eco-signoff eco-scripts eco-clock-report eco-utilisation eco-scan-shift

eco-kit: $(ECO_KIT)/banned_cells.txt
eco:     $(ECO_DIR)/final.odb eco-check
eco-gds: $(ECO_DIR)/final.gds

# ----------------------------------------------------------------------------
# Late kit
# ----------------------------------------------------------------------------
ECO_KIT_SOURCES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/setRC.tcl \
                   $(PLATFORM_DIR)/IHP_rcx_patterns.rules $(TECH_LEF)

$(ECO_KIT)/banned_cells.txt: eco/derive_kit.py $(ECO_KIT_SOURCES)
	python3 eco/derive_kit.py --out $(ECO_KIT) \
	  --bottom-layer $(MIN_ROUTING_LAYER) --top-layer $(MAX_ROUTING_LAYER)

$(ECO_KIT)/remap.txt $(ECO_KIT)/setRC.tcl $(ECO_KIT)/IHP_rcx_patterns.rules: $(ECO_KIT)/banned_cells.txt

# ----------------------------------------------------------------------------
# ECO steps
# ----------------------------------------------------------------------------
# Each step writes its own database, so that a change to a later step
# reruns only that step
ECO_INPUTS := $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/remap.txt $(ECO_KIT)/setRC.tcl flow/load.tcl \
              $(SLOW_LIBS) $(FAST_LIBS) $(SDC_FILE)

$(ECO_DIR)/eco_grt.odb: $(ECO_START) $(ECO_INPUTS) $(ECO_KIT)/IHP_rcx_patterns.rules eco/eco.tcl flow/extract.tcl
	@$(call eco_run,eco_grt,$(OPENROAD) eco/eco.tcl)

$(ECO_REPORTS)/eco_frozen_except.txt: $(ECO_DIR)/eco_grt.odb

$(ECO_DIR)/eco_route.odb: $(ECO_DIR)/eco_grt.odb $(ECO_INPUTS) eco/eco_route.tcl eco/route.tcl
	@$(call eco_run,eco_route,$(OPENROAD) eco/eco_route.tcl)

# The frozen flow's repair stage in two rounds, with the late rules and
# banned cells
ECO_REPAIR_ENV := REPAIR_RULES=$(ECO_KIT)/IHP_rcx_patterns.rules REPAIR_BANNED=$(ECO_KIT)/banned_cells.txt

$(ECO_DIR)/eco_repair.odb: $(ECO_DIR)/eco_route.odb $(ECO_INPUTS) $(ECO_KIT)/IHP_rcx_patterns.rules \
                           flow/route_extract.tcl flow/route_repair.tcl flow/extract.tcl eco/repair.tcl
	@$(call eco_run,eco_extract,env $(ECO_REPAIR_ENV) REPAIR_START=$< $(OPENROAD) flow/route_extract.tcl)
	@$(call eco_run,eco_repair,env $(ECO_REPAIR_ENV) REPAIR_START=$< REPAIR_OUT=eco_repair $(OPENROAD) eco/repair.tcl)

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_repair.odb eco/repair.tcl
	@$(call eco_run,eco_extract_2,env $(ECO_REPAIR_ENV) REPAIR_START=$< $(OPENROAD) flow/route_extract.tcl)
	@$(call eco_run,eco_repair_2,env $(ECO_REPAIR_ENV) REPAIR_START=$< $(OPENROAD) eco/repair.tcl)

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(KIT_GDS) $(LAYER_MAP)
	@$(call eco_run,eco_gds,$(PYTHON_EXE) flow/gds.py --def $< --top $(DESIGN_NAME) --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) --gds $(KIT_GDS) --out $@)

# ----------------------------------------------------------------------------
# Banned cells and netlist names
# ----------------------------------------------------------------------------
# The frozen database must fail the banned check and the ECO's must pass it.
# Sign-off's Yosys read of the netlist fails on a net named as an instance,
# as a clock delay buffer once was (tests/cases/name_clash.v).
eco-check: $(ECO_DIR)/final.odb $(ECO_DIR)/final.v
	@mkdir -p $(ECO_REPORTS)
	! $(CHECK_BANNED) --odb $(ECO_START) > $(ECO_REPORTS)/banned_start.txt
	tail -1 $(ECO_REPORTS)/banned_start.txt
	$(CHECK_BANNED) --odb $(ECO_DIR)/final.odb > $(ECO_REPORTS)/banned_final.txt; \
	  status=$$?; cat $(ECO_REPORTS)/banned_final.txt; exit $$status
	! $(CHECK_NAMES) --netlist tests/cases/name_clash.v > $(ECO_REPORTS)/names_bad.txt
	tail -1 $(ECO_REPORTS)/names_bad.txt
	$(CHECK_NAMES) --netlist $(ECO_DIR)/final.v > $(ECO_REPORTS)/names_final.txt; \
	  status=$$?; cat $(ECO_REPORTS)/names_final.txt; exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The [frozen] except list follows the registers behind the remapped cells,
# which the ECO lists, so the configuration includes it from the build
# and the clock pads of the repair rounds
ECO_CHANGES := $(ECO_REPORTS)/eco_frozen_except.txt $(ECO_REPORTS)/eco_useful_skew_pads_eco_repair.txt \
               $(ECO_REPORTS)/eco_useful_skew_pads_final.txt

$(ECO_REPORTS)/eco_useful_skew_pads_eco_repair.txt: $(ECO_DIR)/eco_repair.odb
$(ECO_REPORTS)/eco_useful_skew_pads_final.txt: $(ECO_DIR)/final.odb

# and the clock cells whose driver one of those took or left
$(ECO_REPORTS)/eco_clock_loads.txt: $(ECO_START) $(ECO_DIR)/final.odb $(ECO_CHANGES) eco/clock_loads.py
	openroad -no_init -no_splash -exit -python eco/clock_loads.py --start $(ECO_START) \
	  --final $(ECO_DIR)/final.odb --list $(ECO_CHANGES) --out $@

$(ECO_DIR)/frozen_except.toml: $(ECO_CHANGES) $(ECO_REPORTS)/eco_clock_loads.txt eco/frozen_except.py
	python3 eco/frozen_except.py --list $(ECO_CHANGES) $(ECO_REPORTS)/eco_clock_loads.txt --out $@

# The project's own clock report, utilisation check and scan shift
# simulation on the ECO database, with the late rules. Each is a target of
# its own, so that make -k runs the others when one fails.
eco-scripts: eco-clock-report eco-utilisation eco-scan-shift

eco-clock-report: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_REPORTS)
	$(ECO_ENV) CLOCK_ODB=$(ECO_DIR)/final.odb CLOCK_RULES=$(ECO_KIT)/IHP_rcx_patterns.rules \
	  CLOCK_REPORT=$(ECO_REPORTS)/clock_report.txt $(OPENROAD) scripts/clock_report.tcl

eco-utilisation: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_REPORTS)
	openroad -no_init -no_splash -exit -python scripts/utilisation.py --odb $(ECO_DIR)/final.odb \
	  > $(ECO_REPORTS)/utilisation.txt; status=$$?; cat $(ECO_REPORTS)/utilisation.txt; exit $$status

eco-scan-shift: $(ECO_DIR)/final.v
	scripts/scan_shift_sim.sh $(ECO_DIR)/final.v $(B)/reports/scan_chains.txt $(ECO_DIR)/scan_shift

eco-signoff: $(ECO_DIR)/final.gds $(ECO_DIR)/frozen_except.toml eco-check
	signoff run signoff/tfe_eco.toml -j 6 --record \
	  -D eco=$(ECO_DIR) -D database=$(ECO_DIR)/final.odb -D start=$(ECO_START)
