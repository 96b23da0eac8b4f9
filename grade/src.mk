# Patched copy of the RTL, bench, model and test cases for the 1.25 GHz speed grade (release 3.0): release 1.1's
# and release 2.1's patches first, then those of grade/, in a folder of its own

GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_SRC := build/grade_src
GRADE_RTL_FILES = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))

# Cases that the patched generator writes into the copy
GRADE_CASES := $(METAL_CASES)

.PHONY: grade-src

$(HASHES)/grade_src: $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) $(ECO_SOURCES) eco/src.mk eco/metal/src.mk \
                     grade/src.mk FORCE
	$(call update_hash,$(GRADE_CASES))

$(GRADE_SRC)/applied: $(HASHES)/grade_src
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb model tests $(GRADE_SRC)/
	for patch_file in $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES); do echo "== grade_src: $$patch_file"; \
	  patch -p1 -s -d $(GRADE_SRC) < $$patch_file || exit 1; done
	@echo "== grade_src: cases $(GRADE_CASES) (log in $(GRADE_SRC)/gen_cases.log)"
	cd $(GRADE_SRC) && OPENBLAS_NUM_THREADS=1 python3 model/gen_cases.py --only $(GRADE_CASES) > gen_cases.log 2>&1 \
	  || { tail -n 20 gen_cases.log; exit 1; }
	touch $@

$(GRADE_RTL_FILES): $(GRADE_SRC)/applied ;

grade-src: $(GRADE_SRC)/applied
