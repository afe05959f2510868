# tansy_ecc build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Flow
include flow/config.mk

FLOW_BUILD := $(CURDIR)/build/flow

# Every stage from placement on takes the thread count into its settings, since the tools' results depend
# on it. Without NUM_CORES on the command line, make takes the one that the build was made with, so that a
# later make of one target (eco-final, say) doesn't rebuild the frozen design.
NUM_CORES := $(or $(file < $(FLOW_BUILD)/num_cores),8)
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
FLOORPLAN_SETTINGS := $(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(KEEPOUT_FRACTION) $(KEEPOUT_LAYERS) \
	$(MACRO_CHANNEL) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER)
PLACE_SETTINGS := $(PLACE_DENSITY) $(DONT_USE_CELLS) $(NUM_CORES)
BACKEND_SETTINGS := $(DONT_USE_CELLS) $(NUM_CORES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FINAL := $(FLOW_BUILD)/final

.PHONY: flow synth floorplan pdn place cts route closure final gds floorplan-check early clean-flow FORCE

flow: place floorplan-check
synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb $(FLOW_REPORTS)/4_place.png
cts: $(FLOW_BUILD)/5_cts.odb
route: $(FLOW_BUILD)/6_route.odb
closure: $(FLOW_BUILD)/6_closure.odb
final: $(FLOW_BUILD)/final/tansy_ecc.odb
gds: $(FLOW_BUILD)/final/tansy_ecc.gds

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

# The sign-off run reads the IR-drop feed points from a committed copy, which must match this grid.
$(FLOW_BUILD)/3_pdn.odb: $(STAMPS)/3_pdn.sha
	$(call timed,3_pdn,INPUT_DB=$(FLOW_BUILD)/2_floorplan.odb OUTPUT_DB=$@ $(OPENROAD) flow/scripts/pdn.tcl)
	$(OPENROAD) -python flow/scripts/power_sources.py $@ $(FLOW_REPORTS)/power_sources.toml
	@cmp -s $(FLOW_REPORTS)/power_sources.toml signoff/power_sources.toml || \
	  { echo "signoff/power_sources.toml is stale: copy $(FLOW_REPORTS)/power_sources.toml"; rm $@; exit 1; }

$(STAMPS)/4_place.sha: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call hash_stamp,$< flow/scripts/place.tcl flow/scripts/spares.tcl flow/scripts/scan.tcl flow/scripts/libraries.tcl \
	  $(SDC_FILE),$(PLACE_SETTINGS))
	@echo $(NUM_CORES) > $(FLOW_BUILD)/num_cores

$(FLOW_BUILD)/4_place.odb: $(STAMPS)/4_place.sha
	$(call timed,4_place,INPUT_DB=$(FLOW_BUILD)/3_pdn.odb OUTPUT_DB=$@ $(OPENROAD) flow/scripts/place.tcl)

$(FLOW_REPORTS)/4_place.png: $(FLOW_BUILD)/4_place.odb flow/scripts/picture.py
	klayout -zz -rd boxes=$(FLOW_REPORTS)/4_place_boxes.txt -rd picture=$@ -r flow/scripts/picture.py

# Clock tree, routing and final views (own stages)
$(STAMPS)/5_cts.sha: $(FLOW_BUILD)/4_place.odb FORCE
	$(call hash_stamp,$< flow/scripts/cts.tcl flow/scripts/scan.tcl flow/scripts/clock_report.tcl flow/scripts/corners.tcl \
	  flow/scripts/stage_check.tcl flow/scripts/talking_registers.tcl flow/scripts/hold_repair.tcl flow/clock_correlation.tcl \
	  $(SDC_FILE),$(BACKEND_SETTINGS))

$(FLOW_BUILD)/5_cts.odb: $(STAMPS)/5_cts.sha
	$(call timed,5_cts,INPUT_DB=$(FLOW_BUILD)/4_place.odb OUTPUT_DB=$@ $(OPENROAD) flow/scripts/cts.tcl)
	$(call timed,5_cts_clock,INPUT_DB=$@ CLOCK_REPORT=$(FLOW_REPORTS)/5_cts_clock.txt $(OPENROAD) flow/scripts/clock_report.tcl)

$(STAMPS)/6_route.sha: $(FLOW_BUILD)/5_cts.odb FORCE
	$(call hash_stamp,$< flow/scripts/route.tcl flow/scripts/corners.tcl flow/scripts/hold_repair.tcl \
	  flow/scripts/clock_cells.tcl $(SDC_FILE),$(BACKEND_SETTINGS))

$(FLOW_BUILD)/6_route.odb: $(STAMPS)/6_route.sha
	$(call timed,6_route,INPUT_DB=$(FLOW_BUILD)/5_cts.odb OUTPUT_DB=$@ $(OPENROAD) flow/scripts/route.tcl)

# Repair against extracted parasitics, then an incremental route of what changed
$(STAMPS)/6_closure.sha: $(FLOW_BUILD)/6_route.odb FORCE
	$(call hash_stamp,$< flow/scripts/closure.tcl flow/scripts/closure_route.tcl flow/scripts/corners.tcl \
	  flow/scripts/stage_check.tcl flow/scripts/cut_resistance.tcl flow/scripts/route_pins.tcl flow/scripts/hold_repair.tcl \
	  flow/scripts/clock_cells.tcl $(SDC_FILE),$(BACKEND_SETTINGS))

$(FLOW_BUILD)/6_closure.odb: $(STAMPS)/6_closure.sha
	$(call timed,6_closure,INPUT_DB=$(FLOW_BUILD)/6_route.odb OUTPUT_DB=$@ $(OPENROAD) flow/scripts/closure.tcl)

$(STAMPS)/6_final.sha: $(FLOW_BUILD)/6_closure.odb FORCE
	$(call hash_stamp,$< flow/scripts/final.tcl flow/scripts/clock_report.tcl flow/scripts/corners.tcl \
	  flow/scripts/stage_check.tcl flow/scripts/cut_resistance.tcl flow/scripts/talking_registers.tcl $(SDC_FILE),)

$(FINAL)/tansy_ecc.odb: $(STAMPS)/6_final.sha
	$(call timed,6_final,INPUT_DB=$(FLOW_BUILD)/6_closure.odb OUTPUT_DB=$(FLOW_BUILD)/6_final.odb FINAL_DIR=$(FINAL) \
	  $(OPENROAD) flow/scripts/final.tcl)
	$(call timed,6_final_clock,INPUT_DB=$(FLOW_BUILD)/6_final.odb SPEF=$(FINAL)/tansy_ecc.spef \
	  CLOCK_REPORT=$(FLOW_REPORTS)/6_final_clock.txt $(OPENROAD) flow/scripts/clock_report.tcl)
	cp $(FLOW_BUILD)/6_final.odb $@

# KLayout finds the LEFs relative to the DEF's folder, and a DEF read against the wrong folder loses its
# signal vias with only a warning, so the layer file is made for final/ and the log is checked.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL)/tansy_ecc.gds: $(FINAL)/tansy_ecc.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FINAL)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FINAL)
	$(call timed,6_gds,klayout -zz -rd design_name=tansy_ecc -rd in_def=$(FINAL)/tansy_ecc.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(FINAL)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)
	@if grep -E 'Cannot determine routing layers for via|not found in LEF' $(LOGS)/6_gds.log; then rm $@; exit 1; fi
	klayout -zz -rd gds=$@ -rd picture=$(FLOW_REPORTS)/6_final.png -rd width=1000 -r flow/scripts/layout_picture.py

# Layout picture for the README: macros, keep-out, the cells of each lane and the spare groups on the final
# database (picture-metal, in eco/metal/stage.mk, draws the metal-only change order's)
.PHONY: picture
picture: $(FINAL)/tansy_ecc.odb
	$(OPENROAD) -python flow/scripts/picture_boxes.py $< $(FLOW_REPORTS)/layout_boxes.txt
	klayout -zz -rd boxes=$(FLOW_REPORTS)/layout_boxes.txt -rd picture=$(FLOW_REPORTS)/layout.png -rd width=900 \
	  -r flow/scripts/picture.py

# Clock network of the final database: hold buffers by the path they serve, the macros' clock pins against
# their registers, and a picture of the tree. Power by group reads the last sign-off run's power table.
CLOCK_STUDY := $(FLOW_REPORTS)/clock_study
.PHONY: clock-study clock-power
clock-study: $(FINAL)/tansy_ecc.odb
	@mkdir -p $(CLOCK_STUDY)
	INPUT_DB=$< SPEF=$(FINAL)/tansy_ecc.spef OUTPUT=$(CLOCK_STUDY)/hold_classes.rst $(OPENROAD) flow/scripts/hold_classes.tcl
	INPUT_DB=$< SPEF=$(FINAL)/tansy_ecc.spef OUTPUT=$(CLOCK_STUDY)/macro_clock_pins.rst $(OPENROAD) flow/scripts/macro_clock_pins.tcl
	INPUT_DB=$< OUTPUT=$(CLOCK_STUDY)/clock_shapes.txt $(OPENROAD) -python flow/scripts/clock_picture_boxes.py
	klayout -zz -rd shapes=$(CLOCK_STUDY)/clock_shapes.txt -rd picture=$(CLOCK_STUDY)/clock_tree.png -rd width=1000 \
	  -r flow/scripts/clock_picture.py

# The tree stage's routed correlation (flow/clock_correlation.tcl) from this build's final database. It is
# committed, so a build never rewrites it; run this by hand after a sign-off build and commit the result.
# CORRELATION_SOURCE names the build in the file; CORRELATION_MERGE=flow/clock_correlation.tcl keeps the taps
# measured before beside this build's.
.PHONY: clock-correlation
clock-correlation: $(FINAL)/tansy_ecc.odb
	@test -n "$(CORRELATION_SOURCE)" || { echo "name the build in CORRELATION_SOURCE=..."; exit 1; }
	INPUT_DB=$< SPEF=$(FINAL)/tansy_ecc.spef OUTPUT=$(FLOW_BUILD)/clock_correlation.tcl SOURCE="$(CORRELATION_SOURCE)" \
	  MERGE="$(CORRELATION_MERGE)" $(OPENROAD) flow/scripts/clock_correlation.tcl
	cp $(FLOW_BUILD)/clock_correlation.tcl flow/clock_correlation.tcl

clock-power: $(FINAL)/tansy_ecc.odb
	@mkdir -p $(CLOCK_STUDY)
	INPUT_DB=$< POWER_INSTANCES=build/signoff/tansy_ecc/power/instances.tsv OUTPUT=$(CLOCK_STUDY)/power_groups.rst \
	  $(OPENROAD) -python flow/scripts/power_groups.py

# Spare groups with their free cells, nearest first to SPARE_NEAR (instance names), on SPARE_DB
SPARE_DB ?= $(FINAL)/tansy_ecc.odb
.PHONY: spare-list
spare-list:
	@$(OPENROAD) -python flow/scripts/spare_list.py $(SPARE_DB) $(SPARE_NEAR) 2>&1 | grep -v -E '^(OpenROAD [0-9]|Features|This program|Components of|\[INFO ORD-0030\])'

# Floorplan targets on the placed database
floorplan-check: $(FLOW_BUILD)/4_place.odb
	FLOORPLAN_DB=$(FLOW_BUILD)/2_floorplan.odb PLACED_DB=$< $(OPENROAD) flow/check_floorplan.tcl

# Constraints and taps before routing
early: $(FLOW_BUILD)/4_place.odb
	signoff run signoff/tansy_ecc.toml -j $(NUM_CORES) --early $< --out build/signoff-early

clean-flow:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/stamps $(FLOW_BUILD)/*.odb

# Change order sources, bench and ECO stage
include eco/eco.mk
include eco/metal/source.mk
include eco/stage.mk
include eco/metal/stage.mk

# Hand-off views
include flow/views.mk

# Verification
# The protocol models run outside CI: they need rumur, and take about a minute.
.PHONY: model bench test

model:
	python3 model/tansy_model.py --check
	MODEL_BUILD=$(CURDIR)/build/model sh model/run_models.sh

bench:
	signoff run signoff/tansy_ecc.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

# What CI runs on every landing
test: bench flow early check-placed check-reset check-stage check-metal check-docs

# The whole sign-off of the three levels from a clean checkout: the frozen design to GDS, the change order's
# ECO on it, the metal-only change order on that, our own checks on each, then the sign-off command on each.
# Every check runs even when an earlier one fails, so that one run gives every verdict, and the target fails
# if any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv with the run's figures.
.PHONY: signoff
signoff: gds eco-final metal-final metal-synth
	@status=0; \
	for check in check-reset check-scan check-targets check-eco-reset check-eco-scan check-eco-targets \
	  check-metal-reset check-metal-scan check-metal-targets; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check FAILED"; status=1; }; \
	done; \
	for level in tansy_ecc tansy_ecc_eco tansy_ecc_metal_eco; do \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
	done; \
	exit $$status

# Own checks of what the sign-off command doesn't judge
.PHONY: check-reset check-scan check-targets check-placed check-stage check-selftest

check-reset:
	tests/reset_x.sh

check-scan: $(FINAL)/tansy_ecc.odb
	tests/scan_shift.sh $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/reports/scan_chains.tsv

check-targets: $(FINAL)/tansy_ecc.odb
	tests/targets.sh $(FLOW_BUILD) $<
	tests/spares.sh $< $(FLOW_BUILD)/reports/scan_chains.tsv

# The same targets on the placed database, chains included, for CI
check-placed: $(FLOW_BUILD)/4_place.odb
	tests/targets.sh $(FLOW_BUILD) $<
	tests/spares.sh $< $(FLOW_BUILD)/reports/scan_chains.tsv

# The same checks on the change order: its patched RTL, and its database, which keeps the frozen chains
.PHONY: check-eco-reset check-eco-scan check-eco-targets

check-eco-reset: eco-source
	DESIGN=eco/design.json tests/reset_x.sh

check-eco-scan: $(ECO_FINAL)/tansy_ecc_eco.odb
	tests/scan_shift.sh $(ECO_FINAL)/tansy_ecc_eco.v $(FLOW_BUILD)/reports/scan_chains.tsv

check-eco-targets: $(ECO_FINAL)/tansy_ecc_eco.odb
	tests/targets.sh $(FLOW_BUILD) $<
	tests/spares.sh $< $(FLOW_BUILD)/reports/scan_chains.tsv

# The same checks on the metal-only change order, whose spares taken keep their places on the chains
.PHONY: check-metal-scan check-metal-targets

check-metal-scan: $(METAL_FINAL)/tansy_ecc_metal_eco.odb
	tests/scan_shift.sh $(METAL_FINAL)/tansy_ecc_metal_eco.v $(FLOW_BUILD)/reports/scan_chains.tsv

check-metal-targets: $(METAL_FINAL)/tansy_ecc_metal_eco.odb
	tests/targets.sh $(FLOW_BUILD) $<
	tests/spares.sh $< $(FLOW_BUILD)/reports/scan_chains.tsv --taken

# The stop that ends the closure, final and change-order stages on a violation, on bad reports
check-stage:
	tclsh tests/stage_check.tcl

# Metal-only change order
# check-metal runs the compare and the GDS XOR of a metal route on small cases. metal-trial routes a
# synthetic edit of the change order's final DEF (METAL_START) on M2 to M5 and checks the result against its
# start, the GDS against METAL_START_GDS.
.PHONY: check-metal metal-trial
METAL_START ?= $(ECO_FINAL)/tansy_ecc_eco.def
METAL_START_GDS ?= $(basename $(METAL_START)).gds

check-metal:
	tests/metal_compare.sh

metal-trial:
	GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" tests/metal_route.sh $(METAL_START) build/metal_trial \
	  $(METAL_START_GDS)

# The change order document's table of spare cells, generated from the mapping table
doc/change_order_spares.rst: eco/metal/spares.tsv flow/scripts/spare_table.py
	python3 flow/scripts/spare_table.py $< $@

.PHONY: check-docs
check-docs:
	@mkdir -p build/checks
	python3 flow/scripts/spare_table.py eco/metal/spares.tsv build/checks/change_order_spares.rst
	@cmp -s build/checks/change_order_spares.rst doc/change_order_spares.rst || \
	  { echo "doc/change_order_spares.rst is stale: run make doc/change_order_spares.rst"; exit 1; }

# Each own check once on a bad input, to show that it can fail
check-selftest: check-stage check-metal
	tests/reset_x.sh --self-test
	tests/scan_shift.sh --self-test $(FLOW_BUILD)/6_final.v
	tests/targets.sh --self-test
	tests/spares.sh --self-test
	$(MAKE) --no-print-directory views-selftest
