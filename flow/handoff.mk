# ============================================================================
# handoff.mk : hand-off views of the routed block
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export SRAM_TYP_LIBS      =  $(foreach cell,$(SRAM_CELLS),$(KIT_DIR)/$(cell)_typ_1p20V_25C.lib)
export TYP_LIBS           =  $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS)
HANDOFF_RULES             := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
HANDOFF_FUNC_SDC          := constraints/func.sdc
HANDOFF_SHIFT_SDC         := constraints/shift.sdc
HANDOFF_CORNERS           := slow typical fast
HANDOFF_MODES             := func shift
HANDOFF_STA               := sta -no_init -no_splash -exit -threads $(FLOW_THREADS)
# Largest difference between a model arc and the block's own timing
HANDOFF_MODEL_TOLERANCE_PS := 10

# The ECO views come from the ECO database, or from HANDOFF_ECO_SOURCE
#
# Views of a copied build: run make in a clone whose build link points at the
# copy, with the default BUILD_DIR. The stage stamps hash the input paths, so
# a BUILD_DIR or ECO_DIR given on the command line reruns every stage.
HANDOFF_ECO_SOURCE        ?= $(ECO_DIR)
HANDOFF_ECO_DIR           ?= $(HANDOFF_ECO_SOURCE)/handoff

.PHONY: handoff handoff-eco handoff-fails

# ----------------------------------------------------------------------------
# Views of one database
# ----------------------------------------------------------------------------
# $(1) source folder with final.odb, $(2) view folder, $(3) setRC.tcl,
# $(4) extraction rules
HANDOFF_LIBS_slow    = $(SLOW_LIBS)
HANDOFF_LIBS_typical = $(TYP_LIBS)
HANDOFF_LIBS_fast    = $(FAST_LIBS)

define handoff_views
$(2)/%: private LOGS   = $(2)/logs
$(2)/%: private SCRIPT = env HANDOFF_ODB=$(1)/final.odb HANDOFF_DIR=$(2) RC_TCL=$(3) HANDOFF_RULES=$(4) $$(OPENROAD)
.PRECIOUS: $(2)/stamps/model_% $(2)/stamps/sdc_% $(2)/reports/model_arcs_%.txt

$(2)/stamps/abstract: $(1)/final.odb FORCE
	@$$(STAMP) $$@ --files $$< flow/handoff_abstract.tcl flow/handoff_antenna.py flow/handoff_check_lef.py \
	  $$(TECH_LEF) $$(SC_LEF) $$(SRAM_LEFS)

$(2)/stamps/netlist: $(1)/final.odb FORCE
	@$$(STAMP) $$@ --files $$< flow/handoff_netlist.tcl $$(SLOW_LIBS) --vars FILL_CELLS

$(2)/stamps/spef: $(1)/final.odb FORCE
	@$$(STAMP) $$@ --files $$< flow/handoff_spef.tcl $(3) $(4) $$(TECH_LEF) $$(firstword $$(SLOW_LIBS))

$(2)/stamps/model_%: $(2)/$$(DESIGN_NAME)_%.spef $(2)/$$(DESIGN_NAME).sdc $$(SRAM_SLOW_LIBS) $$(SRAM_TYP_LIBS) \
                     $$(SRAM_FAST_LIBS) FORCE
	@$$(STAMP) $$@ --files $(1)/final.odb $$< $(2)/$$(DESIGN_NAME).sdc flow/handoff_model.tcl $$(HANDOFF_LIBS_$$*)

$(2)/stamps/sdc_%: $(2)/$$(DESIGN_NAME)_slow.spef $(2)/$$(DESIGN_NAME)_fast.spef FORCE
	@$$(STAMP) $$@ --files $(1)/final.odb $$(filter-out FORCE,$$^) flow/handoff_sdc.tcl constraints/$$*.sdc \
	  $$(SLOW_LIBS) $$(FAST_LIBS)

$(2)/stamps/pins: $(1)/final.odb FORCE
	@$$(STAMP) $$@ --files $$< flow/handoff_pins.py

$(2)/$$(DESIGN_NAME).lef: $(2)/stamps/abstract
	@$$(call run,handoff_abstract,$$(SCRIPT) flow/handoff_abstract.tcl)
	openroad -no_init -no_splash -exit -python flow/handoff_antenna.py --odb $(1)/final.odb --lef $$@ \
	  --cell-lef $$(SC_LEF) $$(SRAM_LEFS) > $(2)/logs/handoff_antenna.log 2>&1 \
	  || { cat $(2)/logs/handoff_antenna.log; rm -f $$@; exit 1; }
	@tail -1 $(2)/logs/handoff_antenna.log
	openroad -no_init -no_splash -exit -python flow/handoff_check_lef.py --odb $(1)/final.odb \
	  --tech-lef $$(TECH_LEF) --lef $$@ > $(2)/logs/handoff_check_lef.log 2>&1 \
	  || { cat $(2)/logs/handoff_check_lef.log; rm -f $$@; exit 1; }
	@grep -E "^(pins|supply|blocked|antenna|abstract)" $(2)/logs/handoff_check_lef.log

$(2)/$$(DESIGN_NAME).v: $(2)/stamps/netlist
	@$$(call run,handoff_netlist,$$(SCRIPT) flow/handoff_netlist.tcl)

$(2)/$$(DESIGN_NAME).gds: $(1)/final.gds
	@mkdir -p $(2)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(2)/$$(DESIGN_NAME)_$(corner).spef) &: $(2)/stamps/spef
	@$$(call run,handoff_spef,$$(SCRIPT) flow/handoff_spef.tcl)

$(2)/$$(DESIGN_NAME)_%.lib: $(2)/stamps/model_%
	@$$(call run,handoff_model_$$*,env HANDOFF_CORNER=$$* HANDOFF_SDC=$(2)/$$(DESIGN_NAME).sdc \
	  $$(SCRIPT) flow/handoff_model.tcl)

$(2)/$$(DESIGN_NAME).sdc: $(2)/stamps/sdc_func
	@$$(call run,handoff_sdc_func,env HANDOFF_SDC=$$(HANDOFF_FUNC_SDC) HANDOFF_SDC_OUT=$$@ \
	  $$(SCRIPT) flow/handoff_sdc.tcl)

$(2)/$$(DESIGN_NAME)_shift.sdc: $(2)/stamps/sdc_shift
	@$$(call run,handoff_sdc_shift,env HANDOFF_SDC=$$(HANDOFF_SHIFT_SDC) HANDOFF_SDC_OUT=$$@ \
	  $$(SCRIPT) flow/handoff_sdc.tcl)

$(2)/pin_order.csv: $(2)/stamps/pins
	@mkdir -p $(2)/logs
	openroad -no_init -no_splash -exit -python flow/handoff_pins.py --odb $(1)/final.odb --out $$@ \
	  > $(2)/logs/handoff_pins.log 2>&1 || { cat $(2)/logs/handoff_pins.log; rm -f $$@; exit 1; }
	@tail -6 $(2)/logs/handoff_pins.log

# Checks of the views, each into its report, which is kept only when it passes
$(2)/reports/pins_check.txt: $(2)/pin_order.csv $(2)/$$(DESIGN_NAME).v flow/handoff_check_pins.py
	@mkdir -p $(2)/reports
	python3 flow/handoff_check_pins.py --netlist $(2)/$$(DESIGN_NAME).v --module $$(DESIGN_NAME) \
	  --pins $(2)/pin_order.csv > $$@.tmp 2>&1 || { cat $$@.tmp; exit 1; }
	@mv $$@.tmp $$@ && cat $$@

$(2)/reports/sdc_check_func.txt: $(2)/$$(DESIGN_NAME).sdc
$(2)/reports/sdc_check_shift.txt: $(2)/$$(DESIGN_NAME)_shift.sdc
$(2)/reports/sdc_check_%.txt: $(2)/$$(DESIGN_NAME).v $(2)/$$(DESIGN_NAME)_slow.spef flow/handoff_check_sdc.tcl
	@mkdir -p $(2)/reports
	env HANDOFF_LIBS="$$(SLOW_LIBS)" HANDOFF_NETLIST=$(2)/$$(DESIGN_NAME).v HANDOFF_SPEF=$(2)/$$(DESIGN_NAME)_slow.spef \
	  HANDOFF_CHECK_SDC=$$(filter %.sdc,$$^) $$(HANDOFF_STA) flow/handoff_check_sdc.tcl > $$@.tmp 2>&1 \
	  || { cat $$@.tmp; exit 1; }
	@mv $$@.tmp $$@ && cat $$@

$(2)/reports/model_arcs_%.txt: $(2)/$$(DESIGN_NAME).v $(2)/$$(DESIGN_NAME)_%.spef $(2)/$$(DESIGN_NAME).sdc \
                               flow/handoff_model_arcs.tcl
	@mkdir -p $(2)/reports $(2)/logs
	env HANDOFF_LIBS="$$(HANDOFF_LIBS_$$*)" HANDOFF_NETLIST=$(2)/$$(DESIGN_NAME).v HANDOFF_SPEF=$(2)/$$(DESIGN_NAME)_$$*.spef \
	  HANDOFF_SDC=$(2)/$$(DESIGN_NAME).sdc HANDOFF_ARCS_OUT=$$@.tmp \
	  $$(HANDOFF_STA) flow/handoff_model_arcs.tcl > $(2)/logs/handoff_model_arcs_$$*.log 2>&1 \
	  || { tail -20 $(2)/logs/handoff_model_arcs_$$*.log; exit 1; }
	@grep "^model arcs" $(2)/logs/handoff_model_arcs_$$*.log
	@mv $$@.tmp $$@

$(2)/reports/model_check_%.txt: $(2)/$$(DESIGN_NAME)_%.lib $(2)/reports/model_arcs_%.txt flow/handoff_check_model.py
	python3 flow/handoff_check_model.py --model $(2)/$$(DESIGN_NAME)_$$*.lib --arcs $(2)/reports/model_arcs_$$*.txt \
	  --cell $$(DESIGN_NAME) --tolerance-ps $$(HANDOFF_MODEL_TOLERANCE_PS) > $$@.tmp 2>&1 || { cat $$@.tmp; exit 1; }
	@mv $$@.tmp $$@ && cat $$@
endef

handoff_files = $(addprefix $(1)/$(DESIGN_NAME),.lef .v .gds .sdc _shift.sdc \
                $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) $(1)/pin_order.csv \
                $(1)/reports/pins_check.txt $(foreach mode,$(HANDOFF_MODES),$(1)/reports/sdc_check_$(mode).txt) \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)/reports/model_check_$(corner).txt)

$(eval $(call handoff_views,$(B),$(B)/handoff,$(RC_TCL),$(HANDOFF_RULES)))
$(eval $(call handoff_views,$(HANDOFF_ECO_SOURCE),$(HANDOFF_ECO_DIR),$(ECO_KIT)/setRC.tcl,$(ECO_KIT)/IHP_rcx_patterns.rules))

handoff:     $(call handoff_files,$(B)/handoff)
handoff-eco: $(call handoff_files,$(HANDOFF_ECO_DIR))

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# Each hand-off check must reject a view broken in a known way (tests/cases):
# a pin moved to another edge, a pin left out of the abstract, antenna areas
# lost or wrong in the abstract, a port left out of the pin order, an SDC
# naming objects that the netlist lacks, and a timing model written with the
# clock ports' driving cell left in
H := $(B)/handoff

handoff-fails: $(B)/final.odb $(H)/$(DESIGN_NAME).lef $(H)/reports/pins_check.txt $(H)/reports/sdc_check_func.txt \
               $(H)/reports/model_check_slow.txt
	@mkdir -p $(BAD)
	GOOD_ODB=$(B)/final.odb BAD_ODB=$(BAD)/moved_pin.odb $(OPENROAD) tests/cases/bad_pin_order.tcl > $(BAD)/bad_pin_order.log 2>&1
	! openroad -no_init -no_splash -exit -python flow/handoff_pins.py --odb $(BAD)/moved_pin.odb \
	  --out $(BAD)/pin_order.csv > $(BAD)/pin_order.txt 2>&1
	grep "^FAIL  " $(BAD)/pin_order.txt
	grep -q "^FAIL  pin side tun_tvalid on north, planned west" $(BAD)/pin_order.txt
	awk '/^  PIN tun_tvalid$$/ {skip = 1} !skip {print} /^  END tun_tvalid$$/ {skip = 0}' \
	  $(H)/$(DESIGN_NAME).lef > $(BAD)/missing_pin.lef
	! openroad -no_init -no_splash -exit -python flow/handoff_check_lef.py --odb $(B)/final.odb \
	  --tech-lef $(TECH_LEF) --lef $(BAD)/missing_pin.lef > $(BAD)/abstract_check.txt 2>&1
	grep -q "^FAIL  pins 1 missing from the LEF, first tun_tvalid" $(BAD)/abstract_check.txt
	sed -f tests/cases/bad_antenna_lef.sed $(H)/$(DESIGN_NAME).lef > $(BAD)/antenna.lef
	! cmp -s $(H)/$(DESIGN_NAME).lef $(BAD)/antenna.lef
	! openroad -no_init -no_splash -exit -python flow/handoff_check_lef.py --odb $(B)/final.odb \
	  --tech-lef $(TECH_LEF) --lef $(BAD)/antenna.lef > $(BAD)/antenna_check.txt 2>&1
	grep "^FAIL  " $(BAD)/antenna_check.txt
	grep -q "^FAIL  antenna tun_tvalid has no ANTENNAGATEAREA" $(BAD)/antenna_check.txt
	grep -q "^FAIL  antenna duc_valid ANTENNADIFFAREA 0.0500 um2" $(BAD)/antenna_check.txt
	sed -f tests/cases/bad_pin_order_row.sed $(H)/pin_order.csv > $(BAD)/missing_row.csv
	! python3 flow/handoff_check_pins.py --netlist $(H)/$(DESIGN_NAME).v --module $(DESIGN_NAME) \
	  --pins $(BAD)/missing_row.csv > $(BAD)/pins_check.txt 2>&1
	grep "^FAIL  " $(BAD)/pins_check.txt
	grep -q "^FAIL  pin tun_tready of the netlist is missing from the pin order" $(BAD)/pins_check.txt
	sed -f tests/cases/bad_handoff_sdc.sed $(H)/$(DESIGN_NAME).sdc > $(BAD)/unknown_objects.sdc
	! env HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_NETLIST=$(H)/$(DESIGN_NAME).v HANDOFF_SPEF=$(H)/$(DESIGN_NAME)_slow.spef \
	  HANDOFF_CHECK_SDC=$(BAD)/unknown_objects.sdc $(HANDOFF_STA) flow/handoff_check_sdc.tcl > $(BAD)/sdc_check.txt 2>&1
	grep "^FAIL  " $(BAD)/sdc_check.txt
	grep -q "^FAIL  sdc: Warning .* pin '.*_gone/CLK' not found" $(BAD)/sdc_check.txt
	grep -q "^FAIL  sdc: Warning .* port 'tun_tuser' not found" $(BAD)/sdc_check.txt
	grep -q "^FAIL  sdc: 1 port delays .* are not written as numbers" $(BAD)/sdc_check.txt
	$(call run,handoff_model_clock_driver,env HANDOFF_ODB=$(B)/final.odb HANDOFF_DIR=$(H) RC_TCL=$(RC_TCL) \
	  HANDOFF_CORNER=slow HANDOFF_SDC=$(H)/$(DESIGN_NAME).sdc HANDOFF_DRIVERS=clock \
	  HANDOFF_MODEL_OUT=$(BAD)/clock_driver_slow.lib $(OPENROAD) flow/handoff_model.tcl)
	! python3 flow/handoff_check_model.py --model $(BAD)/clock_driver_slow.lib --arcs $(H)/reports/model_arcs_slow.txt \
	  --cell $(DESIGN_NAME) --tolerance-ps $(HANDOFF_MODEL_TOLERANCE_PS) > $(BAD)/model_check.txt 2>&1
	grep -v "^FAIL  arc" $(BAD)/model_check.txt
	grep -q "^FAIL  arc clock_tree core_clk max rise rise" $(BAD)/model_check.txt
	@echo "handoff-fails: the pin order, abstract, antenna, SDC and model checks rejected their bad inputs"
