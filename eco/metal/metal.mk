# Metal-only change of release 2.1 on release 2.0's final database

METAL_NAME := $(DESIGN)_metal
METAL_RESULTS ?= build/$(METAL_NAME)
METAL_LOGS := $(METAL_RESULTS)/logs
METAL_HASHES := $(METAL_RESULTS)/hashes
METAL_RTL_FILES = $(addprefix $(METAL_SRC)/,$(RTL_FILES))

# stage logs of the change go beside its results
$(METAL_RESULTS)/%: LOGS = $(METAL_LOGS)

.PHONY: metal-synth

# synthesis of the patched RTL, with the release's script and settings: the netlist that the change must equal
$(METAL_RTL_FILES): $(METAL_SRC)/applied ;

$(METAL_HASHES)/synth: $(METAL_RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(LIBS_SYNTH) FORCE
	$(call update_hash,$(LANES) $(DONT_USE))

METAL_SYNTH_STAGES ?= $(abspath $(METAL_RESULTS))/synth_stages

$(METAL_RESULTS)/1_synth.v: $(METAL_HASHES)/synth
	@rm -rf $(METAL_SYNTH_STAGES)
	$(call run_stage,metal_1_synth,env DONT_USE='$(DONT_USE)' RTL_FILES='$(METAL_RTL_FILES)' \
	  SYNTH_NETLIST=$@ SYNTH_STAGES=$(METAL_SYNTH_STAGES) SYNTH_REPORT=$(METAL_RESULTS)/synth_cells.txt $(SYNTH))

metal-synth: $(METAL_RESULTS)/1_synth.v

# views of the changed layout, under names of their own; the cell inside stays ofdm_acq
METAL_VIEWS_LIBS := $(foreach corner,$(CORNERS_VIEWS),$(METAL_RESULTS)/views/$(METAL_NAME)_$(corner).lib)
METAL_VIEWS_LEF := $(METAL_RESULTS)/views/$(METAL_NAME).lef

# Set this to the layout's run in runs/runs.csv before make metal-views-update, since the committed views name it.
METAL_VIEWS_LAYOUT := run m1

.PHONY: metal-views metal-views-update metal-views-check metal-checks-final metal-signoff metal-equiv metal-equiv-synth

# The fast corner reads the memory's copy that the release's synthesis makes, which a layout built from a
# clean checkout by other targets may lack.
$(METAL_RESULTS)/8_final_%.lib $(METAL_RESULTS)/8_final_%.spef: $(METAL_RESULTS)/8_final.odb $(VIEWS_SDC) flow/views.tcl \
  flow/setup.tcl | $(MEMORY_LIB_FAST)
	$(call pnr_stage_env,metal_views_$*,RESULTS=$(METAL_RESULTS) CORNERS=$* SDC_FUNC=$(VIEWS_SDC),flow/views.tcl)

$(METAL_RESULTS)/views/$(METAL_NAME)_%.lib: $(METAL_RESULTS)/8_final_%.lib
	@mkdir -p $(@D)
	{ echo '/* Written by make metal-views from the metal-only layout of $(METAL_VIEWS_LAYOUT), $* corner */'; \
	  sed '1{/generated-by:/d}' $<; } > $@

$(METAL_VIEWS_LEF): $(METAL_RESULTS)/8_final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,metal_abstract,RESULTS=$(METAL_RESULTS) ABSTRACT_LEF=$@.written,flow/abstract.tcl)
	{ echo '# Written by make metal-views from the metal-only layout of $(METAL_VIEWS_LAYOUT)'; \
	  sed '1{/generated-by:/d}' $@.written; } > $@
	@rm -f $@.written

metal-views: $(foreach corner,$(CORNERS_VIEWS),$(METAL_RESULTS)/8_final_$(corner).lib \
  $(METAL_RESULTS)/8_final_$(corner).spef) $(METAL_VIEWS_LIBS) $(METAL_VIEWS_LEF)

# copy the change's views into views/, to be committed after a change that moves them
metal-views-update: metal-views
	cp $(METAL_VIEWS_LIBS) $(METAL_VIEWS_LEF) views/

# the views against the changed layout, as make views-check does for release 1.0
METAL_VIEWS_CHECK := $(METAL_RESULTS)/views_check

$(METAL_VIEWS_CHECK)/%_flat.tsv: $(METAL_RESULTS)/8_final.odb $(METAL_RESULTS)/8_final_%.spef $(VIEWS_SDC) \
  scripts/views_timing.tcl flow/setup.tcl | $(MEMORY_LIB_FAST)
	@mkdir -p $(@D)
	$(call pnr_stage_env,metal_views_check_flat_$*,RESULTS=$(METAL_RESULTS) CORNERS=$* SDC_FUNC=$(VIEWS_SDC) VIEWS_SIDE=flat \
	  VIEWS_SPEF=$(METAL_RESULTS)/8_final_$*.spef VIEWS_TABLE=$@,scripts/views_timing.tcl)

$(METAL_VIEWS_CHECK)/%_model.tsv: $(METAL_RESULTS)/views/$(METAL_NAME)_%.lib $(VIEWS_SDC) scripts/views_timing.tcl \
  | $(MEMORY_LIB_FAST)
	@mkdir -p $(@D)
	$(call pnr_stage_env,metal_views_check_model_$*,RESULTS=$(METAL_RESULTS) CORNERS=$* SDC_FUNC=$(VIEWS_SDC) VIEWS_SIDE=model \
	  VIEWS_LIB=$< VIEWS_TABLE=$@,scripts/views_timing.tcl)

$(METAL_VIEWS_CHECK)/abstract.tsv: $(METAL_VIEWS_LEF) $(TECH_LEF) scripts/views_abstract.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,metal_views_check_abstract,VIEWS_LEF=$< VIEWS_TABLE=$@,scripts/views_abstract.tcl)

metal-views-check: metal-views $(foreach corner,$(CORNERS_VIEWS),$(METAL_VIEWS_CHECK)/$(corner)_flat.tsv \
  $(METAL_VIEWS_CHECK)/$(corner)_model.tsv) $(METAL_VIEWS_CHECK)/abstract.tsv
	python3 scripts/check_views.py --tables $(METAL_VIEWS_CHECK) --corners '$(CORNERS_VIEWS)' --libs '$(METAL_VIEWS_LIBS)' \
	  --lef $(METAL_VIEWS_LEF) --read $(METAL_VIEWS_CHECK)/abstract.tsv --def $(METAL_RESULTS)/8_final.def

# The DEF carries no dont-touch mark, so the spare cells' marks are read from the final database.
$(METAL_RESULTS)/spare_marks.tsv: $(METAL_RESULTS)/8_final.odb scripts/spare_marks.tcl
	$(call pnr_stage_env,metal_spare_marks,RESULTS=$(METAL_RESULTS) MARKS_TABLE=$@,scripts/spare_marks.tcl)

# floorplan, scan and spare targets of the changed layout (spares marked used in its table), GDS layers, SLVT share
metal-checks-final: $(METAL_RESULTS)/8_final.gds $(METAL_RESULTS)/spare_marks.tsv $(METAL_RESULTS)/1_synth.v
	@failed=0; \
	python3 scripts/check_floorplan.py --profile compact --def $(METAL_RESULTS)/8_final.def \
	  --netlist $(METAL_RESULTS)/1_synth.v --chains $(METAL_RESULTS)/scan_chains.tsv \
	  --spares $(METAL_RESULTS)/spare_cells.tsv --marks $(METAL_RESULTS)/spare_marks.tsv \
	  --tech-lef $(METAL_RESULTS)/tech/$(notdir $(TECH_LEF)) --power-config signoff/$(METAL_NAME).toml || failed=1; \
	python3 scripts/check_gds_layers.py $(METAL_RESULTS)/8_final.gds || failed=1; \
	python3 scripts/check_slvt.py $(METAL_RESULTS)/8_final.def || failed=1; \
	test $$failed -eq 0

# Sign-off of the change: its configuration, then the project's own checks on it and on the patched RTL
METAL_SIGNOFF_OUT ?= build/signoff/$(METAL_NAME)

metal-signoff: metal-layout metal-views metal-synth
	@failed=0; \
	signoff run signoff/$(METAL_NAME).toml -D results=$(METAL_RESULTS) -j $(THREADS) --out $(METAL_SIGNOFF_OUT) \
	  $(SIGNOFF_FLAGS) || { echo "== metal-signoff: the sign-off run failed"; failed=1; }; \
	$(MAKE) --no-print-directory metal-checks-final || { echo "== metal-signoff: a check of the layout failed"; failed=1; }; \
	$(MAKE) --no-print-directory metal-views-check || { echo "== metal-signoff: a view differs from the layout"; failed=1; }; \
	$(MAKE) --no-print-directory -f scripts/checks.mk scan-sim four-state \
	  SCAN_SIM_NETLIST=$(METAL_RESULTS)/8_final.v SCAN_SIM_CHAINS=$(METAL_RESULTS)/scan_chains.tsv \
	  SCAN_SIM_OUT=build/scan_sim/metal FOUR_STATE_RTL=$(METAL_SRC)/rtl FOUR_STATE_TB=$(METAL_SRC)/tb \
	  FOUR_STATE_OUT=build/four_state/metal \
	  || { echo "== metal-signoff: the scan shift or four-state run failed"; failed=1; }; \
	test $$failed -eq 0

# Equivalence with the patched RTL, of the changed netlist (METAL_EQUIV_NETLIST names another) or of the
# synthesis, each in a folder of its own. The synthesis's inner stages guide both.
# The used spare flops keep their spare names in the layout; the checked copy names each after the register it
# holds, since the equivalence tool pairs registers by name and finds no partner for them otherwise.
METAL_EQUIV_NETLIST ?= $(METAL_RESULTS)/8_final_named.v

$(METAL_RESULTS)/8_final_named.v: $(METAL_RESULTS)/8_final.v $(METAL_RESULTS)/1_synth.v eco/metal/change.tsv eco/metal/records.py
	python3 eco/metal/records.py rename --netlist $< --synth $(METAL_RESULTS)/1_synth.v --change $(METAL_CHANGE) --out $@
METAL_EQUIV_WORK ?= $(METAL_RESULTS)/equiv
METAL_EQUIV_SYNTH_WORK ?= $(METAL_RESULTS)/equiv_synth

# $(call metal_equiv,LOG,NETLIST,WORK)
metal_equiv = $(call run_stage,$(1),$(MAKE) --no-print-directory -f tools/equiv.mk -f tools/tools.mk RESULTS=$(METAL_RESULTS) \
  EQUIV_NETLIST=$(2) EQUIV_WORK=$(abspath $(realpath $(dir $(3))))/$(notdir $(3)) SYNTH_STAGES=$(METAL_SYNTH_STAGES) \
  RTL_FILES='$(METAL_RTL_FILES)' LIBS_SLOW='$(LIBS_SLOW)' check)

metal-equiv: LOGS = $(METAL_LOGS)
metal-equiv: $(METAL_EQUIV_NETLIST) $(METAL_RESULTS)/1_synth.v $(METAL_SRC)/applied
	$(call metal_equiv,metal_equiv,$(METAL_EQUIV_NETLIST),$(METAL_EQUIV_WORK))

metal-equiv-synth: LOGS = $(METAL_LOGS)
metal-equiv-synth: $(METAL_RESULTS)/1_synth.v $(METAL_SRC)/applied
	$(call metal_equiv,metal_equiv_synth,$(METAL_RESULTS)/1_synth.v,$(METAL_EQUIV_SYNTH_WORK))
