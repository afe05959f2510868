# Metal-only change order: patched copies of the RTL, the reference model and the testbench
#
# The first-error log is made later than the change order, by rewiring spare cells of its database, so its
# sources are the change order's copies patched once more: the committed files with eco/*.patch and then
# eco/metal/*.patch applied, each set in name order, to a copy in build/metal_eco/src.

METAL_SOURCE := build/metal_eco/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_BENCH_OUT ?= build/signoff-metal-bench

.PHONY: metal-source metal-model metal-bench check-metal-reset

metal-source: $(METAL_SOURCE)/.applied

# As for the change order, every patch must apply with its context exactly, or the copy is dropped.
$(METAL_SOURCE)/.applied: $(ECO_PATCHES) $(METAL_PATCHES) $(ECO_ORIGINALS) eco/eco.mk eco/metal/source.mk
	@test -n "$(METAL_PATCHES)" || { echo "no patches in eco/metal/"; exit 1; }
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)/rtl $(METAL_SOURCE)/model $(METAL_SOURCE)/tb
	cp rtl/*.v $(METAL_SOURCE)/rtl/
	cp model/tansy_model.py $(METAL_SOURCE)/model/
	cp tb/tansy_ecc_tb.sv $(METAL_SOURCE)/tb/
	$(foreach patch,$(ECO_PATCHES) $(METAL_PATCHES),patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  -d $(METAL_SOURCE) -i $(abspath $(patch)) || { rm -rf $(METAL_SOURCE); exit 1; };)
	touch $@

metal-model: $(METAL_SOURCE)/.applied
	python3 $(METAL_SOURCE)/model/tansy_model.py --check

metal-bench: $(METAL_SOURCE)/.applied
	signoff run signoff/tansy_ecc_metal_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out $(METAL_BENCH_OUT)

# The ID register's version byte is 0x02 at this level.
check-metal-reset: metal-source
	DESIGN=eco/metal/design.json ID_VERSION=2 tests/reset_x.sh
