# tansy_ecc build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Flow
include flow/config.mk

NUM_CORES := 8
FLOW_BUILD := $(CURDIR)/build/flow
STAMPS := $(FLOW_BUILD)/stamps
LOGS := $(FLOW_BUILD)/logs
export FLOW_REPORTS := $(FLOW_BUILD)/reports
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
export TMPDIR := /tmp

# The platform sets DONT_USE_CELLS itself, so our list goes on ORFS's command line.
# DFFHQx4 has no scan twin, and without it Yosys maps to the DFFHQN cells that SDFH replaces.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/tansy_ecc/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=base WORK_HOME=$(FLOW_BUILD)/orfs \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# A stage runs again only when the hash of its inputs and settings changes.
# $(1): files, $(2): settings
define hash_stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1): stage name, $(2): command
define timed
	@mkdir -p $(LOGS) $(FLOW_REPORTS)
	@start=$$(date +%s); { $(2); } > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_REPORTS)/$(1).time; cat $(FLOW_REPORTS)/$(1).time
endef

SYNTH_SETTINGS := $(ASAP7_USE_VT) $(CORNER) $(SYNTH_ARGS) $(ABC_AREA) [$(ADDER_MAP_FILE)] $(DONT_USE_CELLS) $(VERILOG_FILES)
FLOORPLAN_SETTINGS := $(OUTLINE_ASPECT) $(CORE_UTILIZATION) $(CORE_MARGIN) $(KEEPOUT_FRACTION) $(KEEPOUT_LAYERS) \
	$(MACRO_CHANNEL) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER)
PLACE_SETTINGS := $(PLACE_DENSITY) $(DONT_USE_CELLS) $(NUM_CORES)

.PHONY: flow synth floorplan pdn place floorplan-check early clean-flow FORCE

flow: place floorplan-check
synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb

# Synthesis (ORFS)
$(STAMPS)/1_synth.sha: FORCE
	$(call hash_stamp,$(VERILOG_FILES) flow/config.mk $(SDC_FILE),$(SYNTH_SETTINGS))

$(FLOW_BUILD)/1_synth.odb: $(STAMPS)/1_synth.sha
	$(call timed,1_synth,$(ORFS) clean_synth && $(ORFS) synth)
	mkdir -p $(FLOW_BUILD)/synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth/tansy_ecc.v
	cp $(FLOW_BUILD)/orfs/reports/asap7/tansy_ecc/base/synth_stat.txt $(FLOW_REPORTS)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Floorplan, power grid and placement (own stages)
$(STAMPS)/2_floorplan.sha: $(FLOW_BUILD)/1_synth.odb FORCE
	$(call hash_stamp,$< flow/scripts/floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha
	$(call timed,2_floorplan,INPUT_DB=$(FLOW_BUILD)/1_synth.odb OUTPUT_DB=$@ $(OPENROAD) flow/scripts/floorplan.tcl)

$(STAMPS)/3_pdn.sha: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call hash_stamp,$< flow/scripts/pdn.tcl,)

$(FLOW_BUILD)/3_pdn.odb: $(STAMPS)/3_pdn.sha
	$(call timed,3_pdn,INPUT_DB=$(FLOW_BUILD)/2_floorplan.odb OUTPUT_DB=$@ $(OPENROAD) flow/scripts/pdn.tcl)

$(STAMPS)/4_place.sha: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call hash_stamp,$< flow/scripts/place.tcl flow/scripts/libraries.tcl flow/scripts/picture.py $(SDC_FILE),$(PLACE_SETTINGS))

$(FLOW_BUILD)/4_place.odb: $(STAMPS)/4_place.sha
	$(call timed,4_place,INPUT_DB=$(FLOW_BUILD)/3_pdn.odb OUTPUT_DB=$@ $(OPENROAD) flow/scripts/place.tcl)
	klayout -zz -rd boxes=$(FLOW_REPORTS)/4_place_boxes.txt -rd picture=$(FLOW_REPORTS)/4_place.png -r flow/scripts/picture.py

# Floorplan targets on the placed database
floorplan-check: $(FLOW_BUILD)/4_place.odb
	FLOORPLAN_DB=$(FLOW_BUILD)/2_floorplan.odb PLACED_DB=$< $(OPENROAD) flow/check_floorplan.tcl

# Constraints and taps before routing
early: $(FLOW_BUILD)/4_place.odb
	signoff run signoff/tansy_ecc.toml -j $(NUM_CORES) --early $< --out build/signoff-early

clean-flow:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/stamps $(FLOW_BUILD)/*.odb

# Verification
# The protocol models run outside CI: they need rumur, and take about a minute.
.PHONY: model bench test

model:
	python3 model/tansy_model.py --check
	MODEL_BUILD=$(CURDIR)/build/model sh model/run_models.sh

bench:
	signoff run signoff/tansy_ecc.toml --only lock,design,bench,mutants --out build/signoff-bench

# What CI runs on every landing
test: bench flow early
