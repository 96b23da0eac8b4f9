# Checks on every landing, and the project's own checks of a finished layout

SIGNOFF_CONFIG := signoff/ofdm_acq_fixes.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := ci-signoff ci-flow ci-1g25
RESULTS ?= build/ofdm_acq

.PHONY: ci ci-signoff ci-flow ci-1g25 checks-final

# Run every step, even after a failure, and count them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "== ci: $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# release 2.2, the ofdm_acq level: its patched copy, then its configuration's lock, design, bench, coverage and mutants
ci-signoff: fixes-src
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff_ci -j $(THREADS)

# release 2.2's flow through global placement with the early sign-off and the floorplan and scan check, and the
# equivalence of that netlist with the patched RTL
ci-flow: fixes-src
	$(MAKE) --no-print-directory fixes-ci-flow fixes-equiv

# the 1.25 GHz speed grade: its configuration's lock, design and bench, its flow through global placement with
# the early sign-off and the floorplan check, and the equivalence of that netlist with its patched RTL
ci-1g25: grade-src
	signoff run signoff/ofdm_acq_1g25.toml --only lock,design,bench --out build/signoff_ci_1g25 -j $(THREADS)
	$(MAKE) --no-print-directory 1g25-ci-flow 1g25-equiv

# The routed layout against the targets that the sign-off does not measure
checks-final:
	@failed=0; \
	python3 scripts/check_floorplan.py --def $(RESULTS)/8_final.def || failed=1; \
	python3 scripts/check_gds_layers.py $(RESULTS)/8_final.gds || failed=1; \
	python3 scripts/check_slvt.py $(RESULTS)/8_final.def || failed=1; \
	test $$failed -eq 0
