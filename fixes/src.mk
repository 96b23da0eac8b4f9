# Patched copy of the RTL, bench, model and test cases for release 2.2: release 1.1's and release 2.1's patches,
# then those of fixes/, in a folder of its own

FIXES_PATCHES := $(sort $(wildcard fixes/*.patch))
FIXES_SRC := build/fixes_src
FIXES_RTL_FILES = $(addprefix $(FIXES_SRC)/,$(RTL_FILES))

# Cases that the patched generator writes into the copy: release 2.1's, and the cases of the runs that test the mends
fixes_comma := ,
FIXES_NEW_CASES := fwd_run_low,fwd_loss_restart,lock_first_sample,pilot_full_scale,pilot_break,corr_rst_core,rst_ring_track
FIXES_CASES := $(METAL_CASES)$(if $(FIXES_NEW_CASES),$(fixes_comma)$(FIXES_NEW_CASES))

.PHONY: fixes-src

$(HASHES)/fixes_src: $(ECO_PATCHES) $(METAL_PATCHES) $(FIXES_PATCHES) $(ECO_SOURCES) eco/src.mk eco/metal/src.mk \
                     fixes/src.mk FORCE
	$(call update_hash,$(FIXES_CASES))

$(FIXES_SRC)/applied: $(HASHES)/fixes_src
	rm -rf $(FIXES_SRC)
	mkdir -p $(FIXES_SRC)
	cp -r rtl tb model tests $(FIXES_SRC)/
	for patch_file in $(ECO_PATCHES) $(METAL_PATCHES) $(FIXES_PATCHES); do echo "== fixes_src: $$patch_file"; \
	  patch -p1 -s -d $(FIXES_SRC) < $$patch_file || exit 1; done
	@echo "== fixes_src: cases $(FIXES_CASES) (log in $(FIXES_SRC)/gen_cases.log)"
	cd $(FIXES_SRC) && OPENBLAS_NUM_THREADS=1 python3 model/gen_cases.py --only $(FIXES_CASES) > gen_cases.log 2>&1 \
	  || { tail -n 20 gen_cases.log; exit 1; }
	touch $@

$(FIXES_RTL_FILES): $(FIXES_SRC)/applied ;

fixes-src: $(FIXES_SRC)/applied
