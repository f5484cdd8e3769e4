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
.PRECIOUS: $(2)/stamps/model_% $(2)/stamps/sdc_%

$(2)/stamps/abstract: $(1)/final.odb FORCE
	@$$(STAMP) $$@ --files $$< flow/handoff_abstract.tcl flow/handoff_check_lef.py $$(TECH_LEF)

$(2)/stamps/netlist: $(1)/final.odb FORCE
	@$$(STAMP) $$@ --files $$< flow/handoff_netlist.tcl $$(SLOW_LIBS) --vars FILL_CELLS

$(2)/stamps/spef: $(1)/final.odb FORCE
	@$$(STAMP) $$@ --files $$< flow/handoff_spef.tcl $(3) $(4) $$(TECH_LEF) $$(firstword $$(SLOW_LIBS))

$(2)/stamps/model_%: $(2)/$$(DESIGN_NAME)_%.spef $$(SRAM_SLOW_LIBS) $$(SRAM_TYP_LIBS) $$(SRAM_FAST_LIBS) FORCE
	@$$(STAMP) $$@ --files $(1)/final.odb $$< flow/handoff_model.tcl $$(HANDOFF_FUNC_SDC) /opt/signoff/sdc.tcl \
	  $$(HANDOFF_LIBS_$$*)

$(2)/stamps/sdc_%: $(2)/$$(DESIGN_NAME)_slow.spef $(2)/$$(DESIGN_NAME)_fast.spef FORCE
	@$$(STAMP) $$@ --files $(1)/final.odb $$(filter-out FORCE,$$^) flow/handoff_sdc.tcl constraints/$$*.sdc /opt/signoff/sdc.tcl \
	  $$(SLOW_LIBS) $$(FAST_LIBS)

$(2)/stamps/pins: $(1)/final.odb FORCE
	@$$(STAMP) $$@ --files $$< flow/handoff_pins.py

$(2)/$$(DESIGN_NAME).lef: $(2)/stamps/abstract
	@$$(call run,handoff_abstract,$$(SCRIPT) flow/handoff_abstract.tcl)
	openroad -no_init -no_splash -exit -python flow/handoff_check_lef.py --odb $(1)/final.odb \
	  --tech-lef $$(TECH_LEF) --lef $$@ > $(2)/logs/handoff_check_lef.log 2>&1 \
	  || { cat $(2)/logs/handoff_check_lef.log; rm -f $$@; exit 1; }
	@grep -E "^(pins|supply|blocked|abstract)" $(2)/logs/handoff_check_lef.log

$(2)/$$(DESIGN_NAME).v: $(2)/stamps/netlist
	@$$(call run,handoff_netlist,$$(SCRIPT) flow/handoff_netlist.tcl)

$(2)/$$(DESIGN_NAME).gds: $(1)/final.gds
	@mkdir -p $(2)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(2)/$$(DESIGN_NAME)_$(corner).spef) &: $(2)/stamps/spef
	@$$(call run,handoff_spef,$$(SCRIPT) flow/handoff_spef.tcl)

$(2)/$$(DESIGN_NAME)_%.lib: $(2)/stamps/model_%
	@$$(call run,handoff_model_$$*,env HANDOFF_CORNER=$$* HANDOFF_SDC=$$(HANDOFF_FUNC_SDC) \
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
endef

handoff_files = $(addprefix $(1)/$(DESIGN_NAME),.lef .v .gds .sdc _shift.sdc \
                $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) $(1)/pin_order.csv

$(eval $(call handoff_views,$(B),$(B)/handoff,$(RC_TCL),$(HANDOFF_RULES)))
$(eval $(call handoff_views,$(HANDOFF_ECO_SOURCE),$(HANDOFF_ECO_DIR),$(ECO_KIT)/setRC.tcl,$(ECO_KIT)/IHP_rcx_patterns.rules))

handoff:     $(call handoff_files,$(B)/handoff)
handoff-eco: $(call handoff_files,$(HANDOFF_ECO_DIR))

# ----------------------------------------------------------------------------
# Pin order check on a bad input
# ----------------------------------------------------------------------------
# One tun_ pin moved to the north edge must fail the check (tests/cases)
handoff-fails: $(B)/final.odb $(B)/handoff/$(DESIGN_NAME).lef
	@mkdir -p $(BAD)
	GOOD_ODB=$(B)/final.odb BAD_ODB=$(BAD)/moved_pin.odb $(OPENROAD) tests/cases/bad_pin_order.tcl > $(BAD)/bad_pin_order.log 2>&1
	! openroad -no_init -no_splash -exit -python flow/handoff_pins.py --odb $(BAD)/moved_pin.odb \
	  --out $(BAD)/pin_order.csv > $(BAD)/pin_order.txt 2>&1
	grep "^FAIL  " $(BAD)/pin_order.txt
	grep -q "^FAIL  pin side tun_tvalid on north, planned west" $(BAD)/pin_order.txt
	awk '/^  PIN tun_tvalid$$/ {skip = 1} !skip {print} /^  END tun_tvalid$$/ {skip = 0}' \
	  $(B)/handoff/$(DESIGN_NAME).lef > $(BAD)/missing_pin.lef
	! openroad -no_init -no_splash -exit -python flow/handoff_check_lef.py --odb $(B)/final.odb \
	  --tech-lef $(TECH_LEF) --lef $(BAD)/missing_pin.lef > $(BAD)/abstract_check.txt 2>&1
	grep -q "^FAIL  pins 1 missing from the LEF, first tun_tvalid" $(BAD)/abstract_check.txt
	@echo "handoff-fails: the pin order and abstract checks rejected their bad inputs"
