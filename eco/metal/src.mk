# Patched copy of the RTL, bench, model and test cases for the metal-only change of release 2.1: release 1.1's
# patches first, then those of eco/metal/, in a folder of its own

METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_SRC := build/metal_src

# Cases that the patched generator writes into the copy: release 1.1's, and the runs of the halt
METAL_CASES := $(ECO_CASES),halt

.PHONY: metal-src

$(HASHES)/metal_src: $(ECO_PATCHES) $(METAL_PATCHES) $(ECO_SOURCES) eco/src.mk eco/metal/src.mk FORCE
	$(call update_hash,$(METAL_CASES))

$(METAL_SRC)/applied: $(HASHES)/metal_src
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model tests $(METAL_SRC)/
	for patch_file in $(ECO_PATCHES) $(METAL_PATCHES); do echo "== metal_src: $$patch_file"; \
	  patch -p1 -s -d $(METAL_SRC) < $$patch_file || exit 1; done
	@echo "== metal_src: cases $(METAL_CASES) (log in $(METAL_SRC)/gen_cases.log)"
	cd $(METAL_SRC) && OPENBLAS_NUM_THREADS=1 python3 model/gen_cases.py --only $(METAL_CASES) > gen_cases.log 2>&1 \
	  || { tail -n 20 gen_cases.log; exit 1; }
	touch $@

metal-src: $(METAL_SRC)/applied
