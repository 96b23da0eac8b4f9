# Patched copy of the RTL, bench, model and test cases for the 1.25 GHz speed grade (release 3.1): release 1.1's,
# release 2.1's and release 2.2's patches first, then those of grade/, in a folder of its own

GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_SRC := build/grade_src
GRADE_RTL_FILES = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))

# Cases that the patched generator writes into the copy: release 2.1's, and every other case whose files depend on
# the forward margin F. F moves no forwarded symbol in or out of any case; it moves only word 43 of meta.hex, the
# hold point s + F at which the bench checks a forward start. That word is set in every case with two symbols
# forwarded in one run (run 2 of a sample or core reset case aside) and in lock_sweep. A full generation with F of
# 6,866 and 3,441 against one with 6,683 and 3,350 differs in that word of 23 cases and nowhere else: the 19 below
# and four of release 2.1's (exhausted, plc_search_run_cleared, plc_search_rst_core, halt). rst_smp, rst_core,
# rst_ring, rst_smp_search and rst_core_search have no hold point, and ring_access has no samples.
GRADE_F_CASES := workload cp192_4k cp1024_4k offset_frame2 stalls overrun cfg_during_run false_hit bad_preamble \
                 bad_preamble_hit cp1024_4k_full cfg_during_run_full stalls_full rst_smp_track rst_ring_track \
                 rst_core_track rst_ring_search bad_preamble_late lock_sweep
grade_comma := ,
grade_space := $(subst ,, )
GRADE_CASES := $(FIXES_CASES),$(subst $(grade_space),$(grade_comma),$(strip $(GRADE_F_CASES)))

.PHONY: grade-src

$(HASHES)/grade_src: $(ECO_PATCHES) $(METAL_PATCHES) $(FIXES_PATCHES) $(GRADE_PATCHES) $(ECO_SOURCES) eco/src.mk \
                     eco/metal/src.mk fixes/src.mk grade/src.mk FORCE
	$(call update_hash,$(GRADE_CASES))

$(GRADE_SRC)/applied: $(HASHES)/grade_src
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb model tests $(GRADE_SRC)/
	for patch_file in $(ECO_PATCHES) $(METAL_PATCHES) $(FIXES_PATCHES) $(GRADE_PATCHES); do echo "== grade_src: $$patch_file"; \
	  patch -p1 -s -d $(GRADE_SRC) < $$patch_file || exit 1; done
	@echo "== grade_src: cases $(GRADE_CASES) (log in $(GRADE_SRC)/gen_cases.log)"
	cd $(GRADE_SRC) && OPENBLAS_NUM_THREADS=1 python3 model/gen_cases.py --only $(GRADE_CASES) > gen_cases.log 2>&1 \
	  || { tail -n 20 gen_cases.log; exit 1; }
	touch $@

$(GRADE_RTL_FILES): $(GRADE_SRC)/applied ;

grade-src: $(GRADE_SRC)/applied
