# ECO of release 1.1 on the routed layout of release 1.0

include eco/src.mk

ECO_RESULTS ?= build/ofdm_acq_eco
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_HASHES := $(ECO_RESULTS)/hashes
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# stage logs of the ECO go beside its results
$(ECO_RESULTS)/%: LOGS = $(ECO_LOGS)

.PHONY: eco-synth

# synthesis of the patched RTL, with the release's script and settings
$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

$(ECO_HASHES)/synth: $(ECO_RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(LIBS_SYNTH) FORCE
	$(call update_hash,$(LANES) $(DONT_USE))

$(ECO_RESULTS)/1_synth.v: $(ECO_HASHES)/synth
	@rm -rf $(abspath $(ECO_RESULTS))/synth_stages
	$(call run_stage,eco_1_synth,env DONT_USE='$(DONT_USE)' RTL_FILES='$(ECO_RTL_FILES)' \
	  SYNTH_NETLIST=$@ SYNTH_STAGES=$(abspath $(ECO_RESULTS))/synth_stages SYNTH_REPORT=$(ECO_RESULTS)/synth_cells.txt $(SYNTH))

eco-synth: $(ECO_RESULTS)/1_synth.v

# the release's final database, as make finish builds it
ECO_START := $(RESULTS)/8_final.odb
ECO_CHAINS := $(RESULTS)/scan_chains.tsv

# registers whose next state changed, and the new cones that replace theirs
$(ECO_HASHES)/plan: $(RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v eco/cone_diff.py $(LIBS_SLOW) FORCE
	$(call update_hash)

$(ECO_RESULTS)/plan.tsv: $(ECO_HASHES)/plan
	$(call run_stage,eco_2_plan,python3 eco/cone_diff.py --before $(RESULTS)/1_synth.v --after $(ECO_RESULTS)/1_synth.v \
	  --libs $(LIBS_SLOW) --plan $@)

# the change on the routed database: new cones and registers placed, clocked, chained and routed
$(ECO_HASHES)/apply: $(ECO_START) $(ECO_CHAINS) $(ECO_RESULTS)/plan.tsv $(SDC_FUNC) eco/apply.tcl flow/setup.tcl \
                     flow/checks.tcl flow/metrics.tcl flow/clocks.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(ECO_RESULTS)/7_eco.odb $(ECO_RESULTS)/7_eco.def $(ECO_RESULTS)/scan_chains.tsv $(ECO_RESULTS)/eco_changes.tsv &: \
  $(ECO_HASHES)/apply
	$(call pnr_stage_env,eco_3_apply,RESULTS=$(ECO_RESULTS) ECO_START=$(ECO_START) ECO_CHAINS_IN=$(ECO_CHAINS) \
	  ECO_PLAN=$(ECO_RESULTS)/plan.tsv,eco/apply.tcl)

.PHONY: eco-apply
eco-apply: $(ECO_RESULTS)/7_eco.odb

# finish on the ECO database: fill, final database, netlist, SDC and SPEF, then the GDS merge
$(ECO_HASHES)/finish: $(ECO_RESULTS)/7_eco.odb $(SDC_FUNC) flow/finish.tcl flow/gds.py flow/clocks.tcl flow/checks.tcl \
                      flow/setup.tcl flow/metrics.tcl $(CELL_GDS) FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(ECO_RESULTS)/8_final.odb $(ECO_RESULTS)/8_final.def $(ECO_RESULTS)/8_final.v $(ECO_RESULTS)/8_final.gds \
  $(ECO_RESULTS)/8_final.lef $(ECO_RESULTS)/8_final.sdc $(ECO_RESULTS)/8_final.spef &: $(ECO_HASHES)/finish
	@mkdir -p $(ECO_RESULTS)/tech
	cp $(TECH_LEF) $(ECO_RESULTS)/tech/
	$(call pnr_stage_env,eco_4_final,RESULTS=$(ECO_RESULTS),flow/finish.tcl)
	$(call run_stage,eco_4_gds,$(LAYOUT_EDITOR) -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(ECO_RESULTS)/8_final.def -rd gds_file=$(ECO_RESULTS)/8_final.gds -rd top=$(DESIGN) \
	  -rd tech_lef=$(abspath $(TECH_LEF)) -rd lefs='$(CELL_LEFS)' -rd gds_files='$(CELL_GDS)')

# views of the ECO layout, under names of their own
ECO_NAME := $(DESIGN)_eco
ECO_VIEWS_LIBS := $(foreach corner,$(CORNERS_VIEWS),$(ECO_RESULTS)/views/$(ECO_NAME)_$(corner).lib)
ECO_VIEWS_LEF := $(ECO_RESULTS)/views/$(ECO_NAME).lef
ECO_VIEWS_LAYOUT := run 15

$(ECO_RESULTS)/8_final_%.lib $(ECO_RESULTS)/8_final_%.spef: $(ECO_RESULTS)/8_final.odb $(VIEWS_SDC) flow/views.tcl flow/setup.tcl
	$(call pnr_stage_env,eco_5_views_$*,RESULTS=$(ECO_RESULTS) CORNERS=$* SDC_FUNC=$(VIEWS_SDC),flow/views.tcl)

$(ECO_RESULTS)/views/$(ECO_NAME)_%.lib: $(ECO_RESULTS)/8_final_%.lib
	@mkdir -p $(@D)
	{ echo '/* Written by make eco-views from the ECO layout of $(ECO_VIEWS_LAYOUT), $* corner */'; \
	  sed '1{/generated-by:/d}' $<; } > $@

$(ECO_VIEWS_LEF): $(ECO_RESULTS)/8_final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,eco_5_abstract,RESULTS=$(ECO_RESULTS) ABSTRACT_LEF=$@.written,flow/abstract.tcl)
	{ echo '# Written by make eco-views from the ECO layout of $(ECO_VIEWS_LAYOUT)'; \
	  sed '1{/generated-by:/d}' $@.written; } > $@
	@rm -f $@.written

.PHONY: eco eco-views eco-views-update
eco-views: $(foreach corner,$(CORNERS_VIEWS),$(ECO_RESULTS)/8_final_$(corner).lib $(ECO_RESULTS)/8_final_$(corner).spef) \
  $(ECO_VIEWS_LIBS) $(ECO_VIEWS_LEF)

eco: $(ECO_RESULTS)/8_final.gds eco-views

# copy the ECO's views into views/, to be committed after a change that moves them
eco-views-update: eco-views
	cp $(ECO_VIEWS_LIBS) $(ECO_VIEWS_LEF) views/

# The ECO's views against its routed layout, as make views-check does for the release
ECO_VIEWS_CHECK := $(ECO_RESULTS)/views_check

$(ECO_VIEWS_CHECK)/%_flat.tsv: $(ECO_RESULTS)/8_final.odb $(ECO_RESULTS)/8_final_%.spef $(VIEWS_SDC) scripts/views_timing.tcl \
  flow/setup.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,eco_views_check_flat_$*,RESULTS=$(ECO_RESULTS) CORNERS=$* SDC_FUNC=$(VIEWS_SDC) VIEWS_SIDE=flat \
	  VIEWS_SPEF=$(ECO_RESULTS)/8_final_$*.spef VIEWS_TABLE=$@,scripts/views_timing.tcl)

$(ECO_VIEWS_CHECK)/%_model.tsv: $(ECO_RESULTS)/views/$(ECO_NAME)_%.lib $(VIEWS_SDC) scripts/views_timing.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,eco_views_check_model_$*,RESULTS=$(ECO_RESULTS) CORNERS=$* SDC_FUNC=$(VIEWS_SDC) VIEWS_SIDE=model \
	  VIEWS_LIB=$< VIEWS_TABLE=$@,scripts/views_timing.tcl)

$(ECO_VIEWS_CHECK)/abstract.tsv: $(ECO_VIEWS_LEF) $(TECH_LEF) scripts/views_abstract.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,eco_views_check_abstract,VIEWS_LEF=$< VIEWS_TABLE=$@,scripts/views_abstract.tcl)

.PHONY: eco-views-check eco-checks-final eco-signoff
eco-views-check: eco-views $(foreach corner,$(CORNERS_VIEWS),$(ECO_VIEWS_CHECK)/$(corner)_flat.tsv \
  $(ECO_VIEWS_CHECK)/$(corner)_model.tsv) $(ECO_VIEWS_CHECK)/abstract.tsv
	python3 scripts/check_views.py --tables $(ECO_VIEWS_CHECK) --corners '$(CORNERS_VIEWS)' --libs '$(ECO_VIEWS_LIBS)' \
	  --lef $(ECO_VIEWS_LEF) --read $(ECO_VIEWS_CHECK)/abstract.tsv --def $(ECO_RESULTS)/8_final.def

# floorplan, scan (with the ECO's chain file), GDS layers and SLVT share of the ECO layout
eco-checks-final: $(ECO_RESULTS)/8_final.gds
	@failed=0; \
	python3 scripts/check_floorplan.py --def $(ECO_RESULTS)/8_final.def --netlist $(ECO_RESULTS)/1_synth.v \
	  --chains $(ECO_RESULTS)/scan_chains.tsv --power-config signoff/$(ECO_NAME).toml || failed=1; \
	python3 scripts/check_gds_layers.py $(ECO_RESULTS)/8_final.gds || failed=1; \
	python3 scripts/check_slvt.py $(ECO_RESULTS)/8_final.def || failed=1; \
	test $$failed -eq 0

# Sign-off of the ECO layout: its configuration, then the project's own checks on it and on the patched RTL
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO_NAME)

eco-signoff: eco
	@failed=0; \
	signoff run signoff/$(ECO_NAME).toml -D results=$(ECO_RESULTS) -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  || { echo "== eco-signoff: the sign-off run failed"; failed=1; }; \
	$(MAKE) --no-print-directory eco-checks-final || { echo "== eco-signoff: a check of the ECO layout failed"; failed=1; }; \
	$(MAKE) --no-print-directory eco-views-check || { echo "== eco-signoff: a view differs from the ECO layout"; failed=1; }; \
	$(MAKE) --no-print-directory -f scripts/checks.mk scan-sim four-state \
	  SCAN_SIM_NETLIST=$(ECO_RESULTS)/8_final.v SCAN_SIM_CHAINS=$(ECO_RESULTS)/scan_chains.tsv \
	  SCAN_SIM_OUT=build/scan_sim/eco FOUR_STATE_RTL=$(ECO_SRC)/rtl FOUR_STATE_TB=$(ECO_SRC)/tb FOUR_STATE_OUT=build/four_state/eco \
	  || { echo "== eco-signoff: the scan shift or four-state run failed"; failed=1; }; \
	test $$failed -eq 0

# picture of the area that the ECO changed
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/8_final.def $(ECO_RESULTS)/eco_changes.tsv eco/picture.py
	python3 eco/picture.py --def $(ECO_RESULTS)/8_final.def --changes $(ECO_RESULTS)/eco_changes.tsv \
	  --lefs $(CELL_LEFS) --out $(ECO_RESULTS)/eco_area.png
