# Change order: patched copies of the RTL, the reference model and the testbench
#
# The frozen sources stay as committed, so that make still rebuilds the frozen design. The change order's
# sources are the committed files with eco/*.patch applied, in name order, to a copy in build/eco/src.

ECO_SOURCE := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(wildcard rtl/*.v) model/tansy_model.py tb/tansy_ecc_tb.sv
ECO_BENCH_OUT ?= build/signoff-eco-bench

.PHONY: eco-source eco-model eco-bench

eco-source: $(ECO_SOURCE)/.applied

# Each patch must apply with its context exactly as committed (no fuzz), or the copy is dropped, so that a
# later change to a committed file never gets patched blindly.
$(ECO_SOURCE)/.applied: $(ECO_PATCHES) $(ECO_ORIGINALS) eco/eco.mk
	@test -n "$(ECO_PATCHES)" || { echo "no patches in eco/"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb
	cp rtl/*.v $(ECO_SOURCE)/rtl/
	cp model/tansy_model.py $(ECO_SOURCE)/model/
	cp tb/tansy_ecc_tb.sv $(ECO_SOURCE)/tb/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -d $(ECO_SOURCE) -i $(abspath $(patch)) || { rm -rf $(ECO_SOURCE); exit 1; };)
	touch $@

eco-model: $(ECO_SOURCE)/.applied
	python3 $(ECO_SOURCE)/model/tansy_model.py --check

eco-bench: $(ECO_SOURCE)/.applied
	signoff run signoff/tansy_ecc_eco.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(ECO_BENCH_OUT)
