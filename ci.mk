# Checks on every landing, and the project's own checks of a finished layout

SIGNOFF_CONFIG := signoff/ofdm_acq.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := ci-signoff ci-eco ci-flow ci-early ci-floorplan ci-compact ci-metal ci-1g25
RESULTS ?= build/ofdm_acq
PLACED_DEF := $(RESULTS)/3_1_gpl.def

.PHONY: ci ci-signoff ci-eco ci-early ci-floorplan ci-compact ci-metal ci-1g25 checks-final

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

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff_ci -j $(THREADS)

# the ECO of release 1.1: its patches applied to a copy, then its configuration's lock, design and bench
ci-eco: eco-src
	signoff run signoff/ofdm_acq_eco.toml --only lock,design,bench --out build/signoff_ci_eco -j $(THREADS)

# the compact derivative: its configuration's lock and design (a run with the lock alone judges nothing where no
# lock is at hand, and fails), its flow through global placement with the early sign-off and the floorplan
# check, and the equivalence of that netlist with release 1.1's RTL
ci-compact: eco-src
	signoff run signoff/ofdm_acq_compact.toml --only lock,design --out build/signoff_ci_compact -j $(THREADS)
	$(MAKE) --no-print-directory compact-ci-flow compact-equiv

# the metal-only change of release 2.1, without its layout: its configuration's lock, design and bench, and
# the synthesis of the patched RTL proved equal to that RTL
ci-metal: metal-src
	signoff run signoff/ofdm_acq_metal.toml --only lock,design,bench --out build/signoff_ci_metal -j $(THREADS)
	$(MAKE) --no-print-directory metal-equiv-synth

# the 1.25 GHz speed grade: its configuration's lock, design and bench, its flow through global placement with
# the early sign-off and the floorplan check, and the equivalence of that netlist with its patched RTL
ci-1g25: grade-src
	signoff run signoff/ofdm_acq_1g25.toml --only lock,design,bench --out build/signoff_ci_1g25 -j $(THREADS)
	$(MAKE) --no-print-directory 1g25-ci-flow 1g25-equiv

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early -j $(THREADS)

ci-floorplan:
	python3 scripts/check_floorplan.py --def $(PLACED_DEF)

# The routed layout against the targets that the sign-off does not measure
checks-final:
	@failed=0; \
	python3 scripts/check_floorplan.py --def $(RESULTS)/8_final.def || failed=1; \
	python3 scripts/check_gds_layers.py $(RESULTS)/8_final.gds || failed=1; \
	python3 scripts/check_slvt.py $(RESULTS)/8_final.def || failed=1; \
	test $$failed -eq 0
