# Metal-only change order on the change order's final database
#
# Spare cells are rewired by the mapping table eco/metal/spares.tsv, no cell is added, removed, moved or
# resized, and only the touched nets are routed again, on M2 to M5, with every other wire held. The patched
# RTL is synthesized only for the equivalence check.

METAL_BUILD ?= $(CURDIR)/build/metal_eco
METAL_START_DB ?= $(ECO_FINAL)/tansy_ecc_eco.odb
METAL_START_DEF ?= $(ECO_FINAL)/tansy_ecc_eco.def
METAL_MAPPING := eco/metal/spares.tsv
METAL_SOURCE_DONE ?= $(METAL_SOURCE)/.applied
METAL_VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/metal/design.json"))["files"]))'))

METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_LOGS := $(METAL_BUILD)/logs
METAL_REPORTS := $(METAL_BUILD)/reports
METAL_WORK := $(METAL_BUILD)/work
METAL_FINAL := $(METAL_BUILD)/final
METAL_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=base WORK_HOME=$(METAL_BUILD)/orfs \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" VERILOG_FILES="$(METAL_VERILOG_FILES)"
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(1): step name, $(2): command
define metal_timed
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	@start=$$(date +%s); { $(2); } > $(METAL_LOGS)/$(1).log 2>&1 || { tail -30 $(METAL_LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(METAL_REPORTS)/$(1).time; cat $(METAL_REPORTS)/$(1).time
endef

.PHONY: metal-synth metal-final picture-metal

metal-synth: $(METAL_BUILD)/synth/tansy_ecc.v
metal-final: $(METAL_FINAL)/tansy_ecc_metal_eco.gds $(METAL_REPORTS)/metal_compare.txt $(METAL_REPORTS)/metal_xor.txt

# Synthesis of the patched RTL (ORFS, the frozen design's settings)
$(METAL_STAMPS)/synth.sha: $(METAL_SOURCE_DONE) FORCE
	@mkdir -p $(METAL_STAMPS)
	@{ sha256sum $(METAL_VERILOG_FILES) flow/config.mk $(SDC_FILE); echo '$(ECO_SYNTH_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_BUILD)/synth/tansy_ecc.v: $(METAL_STAMPS)/synth.sha
	$(call metal_timed,metal_synth,$(METAL_ORFS) clean_synth && $(METAL_ORFS) synth)
	mkdir -p $(dir $@)
	cp $(METAL_BUILD)/orfs/results/asap7/tansy_ecc/base/1_2_yosys.v $@

# Rewiring by the mapping table, with the touched nets' old wiring removed
$(METAL_WORK)/edited.def: $(ECO_FINAL)/tansy_ecc_eco.gds $(METAL_MAPPING) flow/scripts/metal_edit.tcl
	@mkdir -p $(METAL_WORK)
	$(call metal_timed,metal_edit,INPUT_DB=$(METAL_START_DB) MAPPING=$(METAL_MAPPING) OUTPUT_DB=$(METAL_WORK)/edited.odb \
	  OUTPUT_DEF=$@ TOUCHED_NETS=$(METAL_WORK)/touched.txt METAL_REPORTS=$(METAL_REPORTS) \
	  $(OPENROAD) flow/scripts/metal_edit.tcl)
	@head -4 $(METAL_REPORTS)/metal_edit.txt

# Route of the touched nets on M2 to M5, spliced into the edited DEF
# The router's result depends on its thread count, so it runs on 4 whatever NUM_CORES is.
$(METAL_WORK)/routed.def: $(METAL_WORK)/edited.def flow/scripts/metal_route.tcl flow/scripts/lefs.tcl
	$(call metal_timed,metal_route,INPUT_DEF=$< TOUCHED_NETS=$(METAL_WORK)/touched.txt OUTPUT_DEF=$@ \
	  REPORT=$(METAL_REPORTS)/metal_route.txt openroad -no_init -threads 4 -exit flow/scripts/metal_route.tcl)
	@cat $(METAL_REPORTS)/metal_route.txt

# Views, SPEF, routed timing and the count against the start
$(METAL_FINAL)/tansy_ecc_metal_eco.odb: $(METAL_WORK)/routed.def flow/scripts/metal_final.tcl flow/scripts/corners.tcl \
	  flow/scripts/stage_check.tcl flow/scripts/cut_resistance.tcl flow/scripts/lefs.tcl $(SDC_FILE)
	$(call metal_timed,metal_final,INPUT_DEF=$< START_DB=$(METAL_START_DB) FINAL_DIR=$(METAL_FINAL) \
	  METAL_REPORTS=$(METAL_REPORTS) $(OPENROAD) flow/scripts/metal_final.tcl)
	@head -5 $(METAL_REPORTS)/metal_final.txt

# Every net but the touched ones, the cells and every shape from V5 up, against the start
$(METAL_REPORTS)/metal_compare.txt: $(METAL_FINAL)/tansy_ecc_metal_eco.odb flow/scripts/metal_compare.py
	python3 flow/scripts/metal_compare.py $(METAL_START_DEF) $(METAL_FINAL)/tansy_ecc_metal_eco.def \
	  $(METAL_WORK)/touched.txt $(TECH_LEF) > $@.new
	mv $@.new $@
	@tail -3 $@

# KLayout finds the LEFs relative to the DEF's folder, so the layer file is made for this level's own folder.
$(METAL_FINAL)/tansy_ecc_metal_eco.gds: $(METAL_FINAL)/tansy_ecc_metal_eco.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(METAL_FINAL)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(METAL_FINAL)
	$(call metal_timed,metal_gds,klayout -zz -rd design_name=tansy_ecc -rd in_def=$(METAL_FINAL)/tansy_ecc_metal_eco.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(METAL_FINAL)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)
	@if grep -E 'Cannot determine routing layers for via|not found in LEF' $(METAL_LOGS)/metal_gds.log; then rm $@; exit 1; fi

# The GDS against the change order's: only M1 to M5 and V1 to V4 may differ
$(METAL_REPORTS)/metal_xor.txt: $(METAL_FINAL)/tansy_ecc_metal_eco.gds tests/metal_xor.py
	klayout -zz -rd start=$(ECO_FINAL)/tansy_ecc_eco.gds -rd result=$< -r tests/metal_xor.py > $@.new
	@grep -q '^metal xor: PASS' $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -1 $@

# Layout picture with the spare cells that the change took marked
picture-metal: $(METAL_FINAL)/tansy_ecc_metal_eco.odb
	$(OPENROAD) -python flow/scripts/picture_boxes.py $< $(METAL_REPORTS)/layout_boxes.txt
	klayout -zz -rd boxes=$(METAL_REPORTS)/layout_boxes.txt -rd picture=$(METAL_REPORTS)/layout.png -rd width=900 \
	  -r flow/scripts/picture.py
