# Compact derivative (release 2.0): release 1.1's netlist laid out again in a smaller outline

COMPACT_NAME := $(DESIGN)_compact
COMPACT_RESULTS ?= build/$(COMPACT_NAME)
COMPACT_LOGS := $(COMPACT_RESULTS)/logs
COMPACT_HASHES := $(COMPACT_RESULTS)/hashes
COMPACT_FLOW := flow/compact

# Hold kept in hand at the fast corner before routing and on the routed database, in ps
COMPACT_HOLD_MARGIN ?= 5.0
COMPACT_HOLD_MARGIN_ECO ?= 10.0
COMPACT_ENV = RESULTS=$(COMPACT_RESULTS) HOLD_MARGIN=$(COMPACT_HOLD_MARGIN) HOLD_MARGIN_ECO=$(COMPACT_HOLD_MARGIN_ECO) \
  POST_TREE_TCL=$(COMPACT_FLOW)/post_tree.tcl POST_PORT_BUFFERS_TCL=$(COMPACT_FLOW)/port_nets.tcl

# stage logs of the derivative go beside its results
$(COMPACT_RESULTS)/%: LOGS = $(COMPACT_LOGS)

.PHONY: compact-hold-gap compact-synth compact-floorplan compact-place-gpl compact-place compact-cts compact-groute compact-route \
  compact-eco compact compact-views compact-views-update compact-views-check compact-checks-final compact-signoff \
  compact-ci-flow compact-picture

# The netlist is release 1.1's: the patched RTL synthesized with the release's script and settings.
$(COMPACT_RESULTS)/1_synth.v: $(ECO_RESULTS)/1_synth.v | $(TECH_LEF) $(MEMORY_LIB_FAST)
	@mkdir -p $(@D)/tech
	cp $(TECH_LEF) $(@D)/tech/
	cp $< $@

compact-synth: $(COMPACT_RESULTS)/1_synth.v

# floorplan: outline, macros, pins, keep-out, taps, power grid, scan flops, port registers, spares
$(COMPACT_HASHES)/floorplan: $(COMPACT_RESULTS)/1_synth.v $(TECH_LEF) $(SDC_FUNC) $(wildcard $(COMPACT_FLOW)/*.tcl) \
                             flow/floorplan_steps.tcl flow/scan_swap.tcl flow/clocks.tcl flow/checks.tcl flow/setup.tcl \
                             flow/metrics.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(COMPACT_RESULTS)/2_floorplan.odb $(COMPACT_RESULTS)/2_floorplan.def $(COMPACT_RESULTS)/spare_cells.tsv &: \
  $(COMPACT_HASHES)/floorplan
	$(call pnr_stage_env,c2_floorplan,$(COMPACT_ENV),$(COMPACT_FLOW)/floorplan.tcl)

# the release's stages from global placement to the routed ECO round, on the derivative's folder
# $(call compact_stage,STAGE,SCRIPT,INPUT,OUTPUTS,LOG)
define compact_stage
$(COMPACT_HASHES)/$(1): $(COMPACT_RESULTS)/$(3) $(SDC_FUNC) flow/$(2) flow/scan_stitch.tcl flow/clocks.tcl flow/checks.tcl \
                        flow/setup.tcl flow/metrics.tcl $(COMPACT_FLOW)/scan_order.tcl $(COMPACT_FLOW)/post_tree.tcl \
                        $(COMPACT_FLOW)/port_nets.tcl FORCE
	$$(call update_hash,$(PNR_DONT_USE) $(COMPACT_HOLD_MARGIN) $(COMPACT_HOLD_MARGIN_ECO))

$(addprefix $(COMPACT_RESULTS)/,$(4)) &: $(COMPACT_HASHES)/$(1)
	$$(call pnr_stage_env,$(5),$(COMPACT_ENV),flow/$(2))
endef

$(eval $(call compact_stage,place_gpl,place_gpl.tcl,2_floorplan.odb,3_1_gpl.odb 3_1_gpl.def 3_1_gpl.v 3_1_gpl_equiv.v scan_chains.tsv,c3_1_gpl))
$(eval $(call compact_stage,place,place.tcl,3_1_gpl.odb,3_place.odb 3_place.def,c3_place))
$(eval $(call compact_stage,cts,cts.tcl,3_place.odb,4_cts.odb 4_cts.def scan_chains_ordered.tsv,c4_cts))
$(eval $(call compact_stage,groute,groute.tcl,4_cts.odb,5_groute.odb 5_groute.def 5_groute.guide,c5_groute))
$(eval $(call compact_stage,route,route.tcl,5_groute.odb,6_route.odb 6_route.def,c6_route))
$(eval $(call compact_stage,eco,eco.tcl,6_route.odb,7_eco.odb 7_eco.def,c7_eco))

compact-floorplan: $(COMPACT_RESULTS)/2_floorplan.odb
compact-place-gpl: $(COMPACT_RESULTS)/3_1_gpl.odb
compact-place: $(COMPACT_RESULTS)/3_place.odb
compact-cts: $(COMPACT_RESULTS)/4_cts.odb
compact-groute: $(COMPACT_RESULTS)/5_groute.odb
compact-route: $(COMPACT_RESULTS)/6_route.odb
compact-eco: $(COMPACT_RESULTS)/7_eco.odb

# finish: fill, final database, netlist, SDC and SPEF, then the GDS merge
$(COMPACT_HASHES)/finish: $(COMPACT_RESULTS)/7_eco.odb $(SDC_FUNC) flow/finish.tcl flow/gds.py flow/clocks.tcl flow/checks.tcl \
                          flow/setup.tcl flow/metrics.tcl $(CELL_GDS) FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(COMPACT_RESULTS)/8_final.odb $(COMPACT_RESULTS)/8_final.def $(COMPACT_RESULTS)/8_final.v $(COMPACT_RESULTS)/8_final.gds \
  $(COMPACT_RESULTS)/8_final.lef $(COMPACT_RESULTS)/8_final.sdc $(COMPACT_RESULTS)/8_final.spef &: $(COMPACT_HASHES)/finish
	$(call pnr_stage_env,c8_final,$(COMPACT_ENV),flow/finish.tcl)
	$(call run_stage,c8_gds,$(LAYOUT_EDITOR) -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(COMPACT_RESULTS)/8_final.def -rd gds_file=$(COMPACT_RESULTS)/8_final.gds -rd top=$(DESIGN) \
	  -rd tech_lef=$(abspath $(TECH_LEF)) -rd lefs='$(CELL_LEFS)' -rd gds_files='$(CELL_GDS)')

# views of the derivative, under names of their own; the cell inside stays ofdm_acq
COMPACT_VIEWS_LIBS := $(foreach corner,$(CORNERS_VIEWS),$(COMPACT_RESULTS)/views/$(COMPACT_NAME)_$(corner).lib)
COMPACT_VIEWS_LEF := $(COMPACT_RESULTS)/views/$(COMPACT_NAME).lef
COMPACT_VIEWS_LAYOUT := run c11

$(COMPACT_RESULTS)/8_final_%.lib $(COMPACT_RESULTS)/8_final_%.spef: $(COMPACT_RESULTS)/8_final.odb $(VIEWS_SDC) flow/views.tcl \
  flow/setup.tcl
	$(call pnr_stage_env,c9_views_$*,RESULTS=$(COMPACT_RESULTS) CORNERS=$* SDC_FUNC=$(VIEWS_SDC),flow/views.tcl)

$(COMPACT_RESULTS)/views/$(COMPACT_NAME)_%.lib: $(COMPACT_RESULTS)/8_final_%.lib
	@mkdir -p $(@D)
	{ echo '/* Written by make compact-views from the compact layout of $(COMPACT_VIEWS_LAYOUT), $* corner */'; \
	  sed '1{/generated-by:/d}' $<; } > $@

$(COMPACT_VIEWS_LEF): $(COMPACT_RESULTS)/8_final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,c9_abstract,RESULTS=$(COMPACT_RESULTS) ABSTRACT_LEF=$@.written,flow/abstract.tcl)
	{ echo '# Written by make compact-views from the compact layout of $(COMPACT_VIEWS_LAYOUT)'; \
	  sed '1{/generated-by:/d}' $@.written; } > $@
	@rm -f $@.written

compact-views: $(foreach corner,$(CORNERS_VIEWS),$(COMPACT_RESULTS)/8_final_$(corner).lib \
  $(COMPACT_RESULTS)/8_final_$(corner).spef) $(COMPACT_VIEWS_LIBS) $(COMPACT_VIEWS_LEF)

compact: $(COMPACT_RESULTS)/8_final.gds compact-views

# copy the derivative's views into views/, to be committed after a change that moves them
compact-views-update: compact-views
	cp $(COMPACT_VIEWS_LIBS) $(COMPACT_VIEWS_LEF) views/

# the views against the routed layout, as make views-check does for release 1.0
COMPACT_VIEWS_CHECK := $(COMPACT_RESULTS)/views_check

$(COMPACT_VIEWS_CHECK)/%_flat.tsv: $(COMPACT_RESULTS)/8_final.odb $(COMPACT_RESULTS)/8_final_%.spef $(VIEWS_SDC) \
  scripts/views_timing.tcl flow/setup.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,c_views_check_flat_$*,RESULTS=$(COMPACT_RESULTS) CORNERS=$* SDC_FUNC=$(VIEWS_SDC) VIEWS_SIDE=flat \
	  VIEWS_SPEF=$(COMPACT_RESULTS)/8_final_$*.spef VIEWS_TABLE=$@,scripts/views_timing.tcl)

$(COMPACT_VIEWS_CHECK)/%_model.tsv: $(COMPACT_RESULTS)/views/$(COMPACT_NAME)_%.lib $(VIEWS_SDC) scripts/views_timing.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,c_views_check_model_$*,RESULTS=$(COMPACT_RESULTS) CORNERS=$* SDC_FUNC=$(VIEWS_SDC) VIEWS_SIDE=model \
	  VIEWS_LIB=$< VIEWS_TABLE=$@,scripts/views_timing.tcl)

$(COMPACT_VIEWS_CHECK)/abstract.tsv: $(COMPACT_VIEWS_LEF) $(TECH_LEF) scripts/views_abstract.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,c_views_check_abstract,VIEWS_LEF=$< VIEWS_TABLE=$@,scripts/views_abstract.tcl)

compact-views-check: compact-views $(foreach corner,$(CORNERS_VIEWS),$(COMPACT_VIEWS_CHECK)/$(corner)_flat.tsv \
  $(COMPACT_VIEWS_CHECK)/$(corner)_model.tsv) $(COMPACT_VIEWS_CHECK)/abstract.tsv
	python3 scripts/check_views.py --tables $(COMPACT_VIEWS_CHECK) --corners '$(CORNERS_VIEWS)' --libs '$(COMPACT_VIEWS_LIBS)' \
	  --lef $(COMPACT_VIEWS_LEF) --read $(COMPACT_VIEWS_CHECK)/abstract.tsv --def $(COMPACT_RESULTS)/8_final.def

# floorplan and scan targets of the derivative, GDS layers and SLVT share of its routed layout
compact-checks-final: $(COMPACT_RESULTS)/8_final.gds
	@failed=0; \
	python3 scripts/check_floorplan.py --profile compact --def $(COMPACT_RESULTS)/8_final.def \
	  --netlist $(COMPACT_RESULTS)/1_synth.v --chains $(COMPACT_RESULTS)/scan_chains_ordered.tsv \
	  --spares $(COMPACT_RESULTS)/spare_cells.tsv --power-config signoff/$(COMPACT_NAME).toml || failed=1; \
	python3 scripts/check_gds_layers.py $(COMPACT_RESULTS)/8_final.gds || failed=1; \
	python3 scripts/check_slvt.py $(COMPACT_RESULTS)/8_final.def || failed=1; \
	test $$failed -eq 0

# Sign-off of the derivative: its configuration, then the project's own checks on it and on the patched RTL
COMPACT_SIGNOFF_OUT ?= build/signoff/$(COMPACT_NAME)

compact-signoff: compact
	@failed=0; \
	signoff run signoff/$(COMPACT_NAME).toml -D results=$(COMPACT_RESULTS) -j $(THREADS) --out $(COMPACT_SIGNOFF_OUT) \
	  $(SIGNOFF_FLAGS) || { echo "== compact-signoff: the sign-off run failed"; failed=1; }; \
	$(MAKE) --no-print-directory compact-checks-final || { echo "== compact-signoff: a check of the layout failed"; failed=1; }; \
	$(MAKE) --no-print-directory compact-views-check || { echo "== compact-signoff: a view differs from the layout"; failed=1; }; \
	$(MAKE) --no-print-directory -f scripts/checks.mk scan-sim four-state \
	  SCAN_SIM_NETLIST=$(COMPACT_RESULTS)/8_final.v SCAN_SIM_CHAINS=$(COMPACT_RESULTS)/scan_chains_ordered.tsv \
	  SCAN_SIM_OUT=build/scan_sim/compact FOUR_STATE_RTL=$(ECO_SRC)/rtl FOUR_STATE_TB=$(ECO_SRC)/tb \
	  FOUR_STATE_OUT=build/four_state/compact \
	  || { echo "== compact-signoff: the scan shift or four-state run failed"; failed=1; }; \
	test $$failed -eq 0

# CI: the derivative through global placement, its early sign-off and its floorplan check
compact-ci-flow: $(COMPACT_RESULTS)/3_1_gpl.def
	signoff run signoff/$(COMPACT_NAME).toml --early $(COMPACT_RESULTS)/3_1_gpl.def --out build/signoff_early_compact -j $(THREADS)
	python3 scripts/check_floorplan.py --profile compact --def $(COMPACT_RESULTS)/3_1_gpl.def \
	  --netlist $(COMPACT_RESULTS)/1_synth.v --chains $(COMPACT_RESULTS)/scan_chains.tsv \
	  --spares $(COMPACT_RESULTS)/spare_cells.tsv --power-config signoff/$(COMPACT_NAME).toml

# picture of a stage's DEF of the derivative: make compact-picture STAGE=3_place
compact-picture: LOGS = $(COMPACT_LOGS)
compact-picture: $(COMPACT_RESULTS)/$(STAGE).def
	$(call run_stage,c_picture_$(STAGE),env QT_QPA_PLATFORM=offscreen RESULTS=$(COMPACT_RESULTS) STAGE=$(STAGE) \
	  $(VIEWER) flow/picture.tcl)

# Hold per endpoint before routing (global-route estimate) against after it (extraction), by class
compact-hold-gap: $(COMPACT_RESULTS)/5_groute.odb $(COMPACT_RESULTS)/6_route.odb flow/hold_gap.tcl
	@mkdir -p $(COMPACT_RESULTS)/hold_gap
	$(call pnr_stage_env,c_hold_gap_estimated,RESULTS=$(COMPACT_RESULTS) STAGE=5_groute HOLD_GAP_PARASITICS=estimated \
	  HOLD_GAP_TABLE=$(COMPACT_RESULTS)/hold_gap/estimated.tsv,flow/hold_gap.tcl)
	$(call pnr_stage_env,c_hold_gap_extracted,RESULTS=$(COMPACT_RESULTS) STAGE=6_route HOLD_GAP_PARASITICS=extracted \
	  HOLD_GAP_TABLE=$(COMPACT_RESULTS)/hold_gap/extracted.tsv HOLD_GAP_REFERENCE=$(COMPACT_RESULTS)/hold_gap/estimated.tsv,flow/hold_gap.tcl)
compact-hold-gap: LOGS = $(COMPACT_LOGS)

# equivalence of the derivative's netlist after global placement with release 1.1's RTL
.PHONY: compact-equiv
compact-equiv: LOGS = $(COMPACT_LOGS)
compact-equiv: $(COMPACT_RESULTS)/3_1_gpl_equiv.v
	$(call run_stage,c_equiv,$(MAKE) --no-print-directory -f tools/equiv.mk -f tools/tools.mk RESULTS=$(COMPACT_RESULTS) \
	  SYNTH_STAGES=$(abspath $(ECO_RESULTS))/synth_stages RTL_FILES='$(ECO_RTL_FILES)' LIBS_SLOW='$(LIBS_SLOW)' check)

# Pictures of the derivative for runs/: placement, routed layout, congestion at global route, and the
# static IR map of each rail from the sign-off run in COMPACT_SIGNOFF_OUT
.PHONY: compact-pictures
compact-pictures: $(COMPACT_RESULTS)/3_place.def $(COMPACT_RESULTS)/8_final.def $(COMPACT_RESULTS)/5_groute.guide
	$(MAKE) --no-print-directory compact-picture STAGE=3_place
	$(MAKE) --no-print-directory compact-picture STAGE=8_final
	convert $(COMPACT_RESULTS)/3_place.png -resize 1200x -colors 256 runs/compact_placed.png
	convert $(COMPACT_RESULTS)/8_final.png -resize 1200x -colors 256 runs/compact_routed.png
	python3 scripts/layout_maps.py --def $(COMPACT_RESULTS)/5_groute.def --guide $(COMPACT_RESULTS)/5_groute.guide \
	  --scale 2.0 --out runs/compact_congestion.png
	python3 scripts/layout_maps.py --def $(COMPACT_RESULTS)/8_final.def --voltage $(COMPACT_SIGNOFF_OUT)/ir/VDD.voltage.csv \
	  --supply 0.7 --scale 2.0 --out runs/compact_ir_vdd.png
	python3 scripts/layout_maps.py --def $(COMPACT_RESULTS)/8_final.def --voltage $(COMPACT_SIGNOFF_OUT)/ir/VSS.voltage.csv \
	  --scale 2.0 --out runs/compact_ir_vss.png

# the spare cluster table for a later metal-only change, committed under runs/
.PHONY: compact-spare-table
compact-spare-table: $(COMPACT_RESULTS)/spare_cells.tsv
	{ echo '# Written by make compact-spare-table from the compact floorplan ($(COMPACT_VIEWS_LAYOUT)), flow/compact/spares.tcl'; \
	  cat $<; } > runs/compact_spare_cells.tsv
