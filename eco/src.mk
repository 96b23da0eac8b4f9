# Patched copy of the RTL, bench, model and test cases for the ECO of release 1.1

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC := build/eco_src
ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*.f tb/models/*.v model/*.py tests/*.rst tests/cases/*/*))

# Cases that the patched generator writes into the copy: the new runs' cases, and ring_access, whose ID read and
# STATUS masks change. The other cases of release 1.0 are taken as committed.
ECO_CASES := ring_access,exhausted,plc_search_run_cleared,plc_search_rst_core

.PHONY: eco-src

# patched copy of the RTL, bench, model and cases
$(HASHES)/eco_src: $(ECO_PATCHES) $(ECO_SOURCES) eco/src.mk FORCE
	$(call update_hash,$(ECO_CASES))

$(ECO_SRC)/applied: $(HASHES)/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do echo "== eco_src: $$patch_file"; patch -p1 -s -d $(ECO_SRC) < $$patch_file || exit 1; done
	@echo "== eco_src: cases $(ECO_CASES) (log in $(ECO_SRC)/gen_cases.log)"
	cd $(ECO_SRC) && OPENBLAS_NUM_THREADS=1 python3 model/gen_cases.py --only $(ECO_CASES) > gen_cases.log 2>&1 \
	  || { tail -n 20 gen_cases.log; exit 1; }
	touch $@

eco-src: $(ECO_SRC)/applied
