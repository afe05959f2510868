# Change order on the frozen database
#
# The patched RTL is synthesized with the frozen design's settings, the endpoints whose logic changed are
# found by proof against the frozen synthesis, and their cones are copied into the frozen final database.
# Only the new cells are placed, and only the nets whose pins changed are routed again.

ECO_BUILD ?= $(CURDIR)/build/eco
ECO_START ?= $(FINAL)/tansy_ecc.odb
ECO_START_SPEF ?= $(FINAL)/tansy_ecc.spef
ECO_START_SYNTH ?= $(FLOW_BUILD)/synth/tansy_ecc.v
ECO_SOURCE_DONE ?= build/eco/src/.applied
ECO_VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))

ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_WORK := $(ECO_BUILD)/work
ECO_FINAL := $(ECO_BUILD)/final
ECO_ORFS_RESULTS := $(ECO_BUILD)/orfs/results/asap7/tansy_ecc/base
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=base WORK_HOME=$(ECO_BUILD)/orfs \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" VERILOG_FILES="$(ECO_VERILOG_FILES)"
ECO_SYNTH_SETTINGS = $(ASAP7_USE_VT) $(CORNER) $(SYNTH_ARGS) $(ABC_AREA) [$(ADDER_MAP_FILE)] $(DONT_USE_CELLS)

# $(1): step name, $(2): command
define eco_timed
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@start=$$(date +%s); { $(2); } > $(ECO_LOGS)/$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO_REPORTS)/$(1).time; cat $(ECO_REPORTS)/$(1).time
endef

.PHONY: eco-synth eco-final

eco-synth: $(ECO_BUILD)/synth/tansy_ecc.v
eco-final: $(ECO_FINAL)/tansy_ecc_eco.gds

# Synthesis of the patched RTL (ORFS, the frozen design's settings)
$(ECO_STAMPS)/synth.sha: $(ECO_SOURCE_DONE) FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(ECO_VERILOG_FILES) flow/config.mk $(SDC_FILE); echo '$(ECO_SYNTH_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth/tansy_ecc.v: $(ECO_STAMPS)/synth.sha
	$(call eco_timed,eco_synth,$(ECO_ORFS) clean_synth && $(ECO_ORFS) synth)
	mkdir -p $(dir $@)
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@

# Changed endpoints and their cones
$(ECO_WORK)/edits.txt: $(ECO_BUILD)/synth/tansy_ecc.v $(ECO_START) flow/scripts/eco_cones.py
	@mkdir -p $(ECO_WORK)
	$(call eco_timed,eco_cones,python3 flow/scripts/eco_cones.py --frozen $(ECO_START_SYNTH) --patched $< \
	  --work $(ECO_WORK)/cones --edits $@ --report $(ECO_REPORTS)/eco_cones.txt)
	@head -3 $(ECO_REPORTS)/eco_cones.txt

# Edits, sweep, placement of the new cells, electrical repair of their nets, closure round and incremental
# global route
$(ECO_WORK)/eco_placed.odb: $(ECO_WORK)/edits.txt $(ECO_START) flow/scripts/eco_edit.tcl flow/scripts/corners.tcl \
	  flow/scripts/stage_check.tcl flow/scripts/clock_cells.tcl flow/scripts/hold_repair.tcl $(SDC_FILE)
	$(call eco_timed,eco_edit,INPUT_DB=$(ECO_START) START_SPEF=$(ECO_START_SPEF) EDITS=$< OUTPUT_DB=$@ \
	  ECO_REPORTS=$(ECO_REPORTS) $(OPENROAD) flow/scripts/eco_edit.tcl)
	@head -4 $(ECO_REPORTS)/eco_edit.txt

# Detailed route
# A pin that loses its access points stops the router (DRT-1231) even on a net that was not touched. Such
# pins are collected from the log, and the route starts again with their nets' wires destroyed too.
$(ECO_WORK)/eco_routed.odb: $(ECO_WORK)/eco_placed.odb flow/scripts/eco_route.tcl flow/scripts/route_pins.tcl
	@rm -f $(ECO_WORK)/extra_pins.txt; touch $(ECO_WORK)/extra_pins.txt
	@for try in 1 2 3; do \
	  if INPUT_DB=$< OUTPUT_DB=$@ ECO_REPORTS=$(ECO_REPORTS) ECO_EXTRA_PINS=$(ECO_WORK)/extra_pins.txt \
	    $(OPENROAD) flow/scripts/eco_route.tcl > $(ECO_LOGS)/eco_route_$$try.log 2>&1; then \
	    cat $(ECO_REPORTS)/eco_route.txt; exit 0; fi; \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/eco_route_$$try.log \
	    > $(ECO_WORK)/new_pins.txt; \
	  if [ ! -s $(ECO_WORK)/new_pins.txt ] || cmp -s $(ECO_WORK)/new_pins.txt $(ECO_WORK)/last_pins.txt; then \
	    tail -30 $(ECO_LOGS)/eco_route_$$try.log; exit 1; fi; \
	  echo "try $$try: $$(wc -l < $(ECO_WORK)/new_pins.txt) pins without access, routing again"; \
	  cat $(ECO_WORK)/new_pins.txt >> $(ECO_WORK)/extra_pins.txt; mv $(ECO_WORK)/new_pins.txt $(ECO_WORK)/last_pins.txt; \
	done; exit 1

# Fill, views, SPEF and the count against the start
$(ECO_FINAL)/tansy_ecc_eco.odb: $(ECO_WORK)/eco_routed.odb flow/scripts/eco_final.tcl flow/scripts/stage_check.tcl \
	  flow/scripts/cut_resistance.tcl
	$(call eco_timed,eco_final,INPUT_DB=$< FINAL_DIR=$(ECO_FINAL) ECO_REPORTS=$(ECO_REPORTS) \
	  START_CELLS=$(ECO_REPORTS)/start_cells.txt START_CONNECTIONS=$(ECO_REPORTS)/start_connections.txt \
	  $(OPENROAD) flow/scripts/eco_final.tcl)
	@head -3 $(ECO_REPORTS)/eco_final.txt

# KLayout finds the LEFs relative to the DEF's folder, so the layer file is made for the ECO's own folder.
$(ECO_FINAL)/tansy_ecc_eco.gds: $(ECO_FINAL)/tansy_ecc_eco.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_FINAL)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO_FINAL)
	$(call eco_timed,eco_gds,klayout -zz -rd design_name=tansy_ecc -rd in_def=$(ECO_FINAL)/tansy_ecc_eco.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(ECO_FINAL)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)
	@if grep -E 'Cannot determine routing layers for via|not found in LEF' $(ECO_LOGS)/eco_gds.log; then rm $@; exit 1; fi
