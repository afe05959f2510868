# Hand-off views for chip integration, one folder for each database

VIEWS := build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
# ASAP7 has one set of extraction rules, so every corner is extracted with the same file.
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

FROZEN_DB := $(FINAL)/tansy_ecc.odb
FROZEN_GDS := $(FINAL)/tansy_ecc.gds
FROZEN_NETLIST := $(FLOW_BUILD)/6_final.v
$(FROZEN_NETLIST): $(FROZEN_DB)

# The change order's stage writes these with its database. The module inside is still tansy_ecc.
ECO_FINAL ?= $(CURDIR)/build/eco/final
ECO_DB := $(ECO_FINAL)/tansy_ecc_eco.odb
ECO_GDS := $(ECO_FINAL)/tansy_ecc_eco.gds
ECO_NETLIST := $(ECO_FINAL)/tansy_ecc_eco.v
$(ECO_NETLIST): $(ECO_DB)

# The metal-only change order's stage writes these with its database.
METAL_FINAL ?= $(CURDIR)/build/metal_eco/final
METAL_DB := $(METAL_FINAL)/tansy_ecc_metal_eco.odb
METAL_GDS := $(METAL_FINAL)/tansy_ecc_metal_eco.gds
METAL_NETLIST := $(METAL_FINAL)/tansy_ecc_metal_eco.v
$(METAL_NETLIST): $(METAL_DB)

VIEW_LEVELS := tansy_ecc
ifneq ($(wildcard eco/stage.mk),)
VIEW_LEVELS += tansy_ecc_eco
endif
ifneq ($(wildcard eco/metal/stage.mk),)
VIEW_LEVELS += tansy_ecc_metal_eco
endif

.PHONY: views views-selftest
views: $(foreach level,$(VIEW_LEVELS),views-$(level))

# $(1): log file, $(2): command
define view_step
	@mkdir -p $(dir $(1))
	@{ $(2); } > $(1) 2>&1 || { tail -30 $(1); exit 1; }
endef

# $(1): level, $(2): database, $(3): GDS, $(4): netlist
define level_views
$(1)_DIR := $(VIEWS)/$(1)

.PHONY: views-$(1)
views-$(1): $$($(1)_DIR)/$(1).gds $$($(1)_DIR)/$(1).v $$($(1)_DIR)/$(1).lef \
	$(foreach corner,$(VIEW_CORNERS),$$($(1)_DIR)/$(1)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$$($(1)_DIR)/$(1)_$(mode).sdc) \
	$$($(1)_DIR)/logs/liberty_check.txt

$$($(1)_DIR)/$(1).gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_DIR)/$(1).v: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_DIR)/$(1).lef: $(2) flow/scripts/views_lef.tcl
	$$(call view_step,$$($(1)_DIR)/logs/lef.log,INPUT_DB=$(2) OUTPUT_LEF=$$@ $$(OPENROAD) flow/scripts/views_lef.tcl)

$$($(1)_DIR)/$(1)_%.spef: $(2) flow/scripts/views_spef.tcl
	$$(call view_step,$$($(1)_DIR)/logs/spef_$$*.log,INPUT_DB=$(2) CORNER=$$* EXTRACTION_RULES=$$(EXTRACTION_RULES) \
	  OUTPUT_SPEF=$$@ $$(OPENROAD) flow/scripts/views_spef.tcl)

# Timing models are made in functional mode, each corner in a session of its own.
$$($(1)_DIR)/$(1)_%.lib: $(2) $$($(1)_DIR)/$(1)_%.spef flow/constraints/func.sdc flow/scripts/views_liberty.tcl
	$$(call view_step,$$($(1)_DIR)/logs/liberty_$$*.log,INPUT_DB=$(2) CORNER=$$* SPEF=$$($(1)_DIR)/$(1)_$$*.spef \
	  SDC_FILE=flow/constraints/func.sdc MODEL_SDC=$$($(1)_DIR)/logs/model_$$*.sdc OUTPUT_LIB=$$@ \
	  $$(OPENROAD) flow/scripts/views_liberty.tcl)

$$($(1)_DIR)/$(1)_%.sdc: flow/constraints/%.sdc $(2) $$($(1)_DIR)/$(1)_SS.spef $$($(1)_DIR)/$(1)_FF.spef \
	flow/scripts/views_sdc.tcl flow/scripts/corners.tcl
	$$(call view_step,$$($(1)_DIR)/logs/sdc_$$*.log,INPUT_DB=$(2) SLOW_SPEF=$$($(1)_DIR)/$(1)_SS.spef \
	  FAST_SPEF=$$($(1)_DIR)/$(1)_FF.spef SDC_FILE=$$< OUTPUT_SDC=$$@ $$(OPENROAD) flow/scripts/views_sdc.tcl)

$$($(1)_DIR)/logs/liberty_check.txt: $(foreach corner,$(VIEW_CORNERS),$$($(1)_DIR)/$(1)_$(corner).lib) \
	flow/scripts/views_check.tcl
	$$(call view_step,$$@.new,LIBERTY_FILES="$$(filter %.lib,$$^)" sta -no_init -no_splash -exit flow/scripts/views_check.tcl)
	@mv $$@.new $$@
	@cat $$@
endef

$(eval $(call level_views,tansy_ecc,$(FROZEN_DB),$(FROZEN_GDS),$(FROZEN_NETLIST)))
$(eval $(call level_views,tansy_ecc_eco,$(ECO_DB),$(ECO_GDS),$(ECO_NETLIST)))

# The Liberty check once on a bad input: the slow model given as the fast one must fail it.
views-selftest: $(VIEWS)/tansy_ecc/tansy_ecc_SS.lib $(VIEWS)/tansy_ecc/tansy_ecc_TT.lib
	@if LIBERTY_FILES="$^ $<" sta -no_init -no_splash -exit flow/scripts/views_check.tcl \
	  > $(VIEWS)/tansy_ecc/logs/selftest.log 2>&1; then \
	  echo "views_check.tcl passed the SS model given as FF"; exit 1; fi
	@tail -3 $(VIEWS)/tansy_ecc/logs/selftest.log
$(eval $(call level_views,tansy_ecc_metal_eco,$(METAL_DB),$(METAL_GDS),$(METAL_NETLIST)))
