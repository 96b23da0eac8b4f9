# Layout of the metal-only change: release 2.0's final database with the spares connected, the changed nets
# routed on M2 to M4 around every other net, and the wiring spliced back into release 2.0's DEF

METAL_CHANGE := eco/metal/change.tsv

# Spacing of the changed nets in the routing session (um): one free track on M2 to M4. Without it, coupling to
# the rerouted nets moved 63 untouched endpoints by more than 1 ps at the slow corner (up to 13 ps).
METAL_SPACING := M2 0.054 M3 0.054 M4 0.072
METAL_START := $(COMPACT_RESULTS)/8_final.odb

.PHONY: metal-apply metal-route metal-layout metal-picture

# spares connected and pins moved on release 2.0's database; the nets that gain a pin lose their wiring
$(METAL_HASHES)/apply: $(METAL_START) $(METAL_CHANGE) eco/metal/apply.tcl flow/setup.tcl flow/checks.tcl FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(METAL_RESULTS)/7_metal.odb $(METAL_RESULTS)/7_metal.def $(METAL_RESULTS)/metal_reroute.txt $(METAL_RESULTS)/metal_cut.tsv \
  $(METAL_RESULTS)/metal_changes.tsv &: $(METAL_HASHES)/apply
	$(call pnr_stage_env,metal_2_apply,RESULTS=$(METAL_RESULTS) METAL_START=$(METAL_START) METAL_CHANGE=$(METAL_CHANGE),eco/metal/apply.tcl)

metal-apply: $(METAL_RESULTS)/7_metal.def

# twigs to the pins that nets lost, cut below M4
$(METAL_RESULTS)/7_metal_cut.def $(METAL_RESULTS)/metal_route.txt $(METAL_RESULTS)/metal_cut_report.tsv &: \
  $(METAL_RESULTS)/7_metal.def $(METAL_RESULTS)/metal_cut.tsv $(METAL_RESULTS)/metal_reroute.txt eco/metal/wires.py
	cp $(METAL_RESULTS)/metal_reroute.txt $(METAL_RESULTS)/metal_route.txt
	python3 eco/metal/wires.py cut --def $(METAL_RESULTS)/7_metal.def --pins $(METAL_RESULTS)/metal_cut.tsv \
	  --route $(METAL_RESULTS)/metal_route.txt --out $(METAL_RESULTS)/7_metal_cut.def --report $(METAL_RESULTS)/metal_cut_report.tsv

# the changed nets routed in a session of their own, every other net held as special wiring
$(METAL_HASHES)/route: $(METAL_RESULTS)/7_metal_cut.def $(METAL_RESULTS)/metal_route.txt eco/metal/route_held.tcl \
                       flow/setup.tcl $(TECH_LEF) FORCE
	$(call update_hash,$(PNR_DONT_USE) $(METAL_SPACING))

$(METAL_RESULTS)/metal_routed.def $(METAL_RESULTS)/metal_route_drc.rpt &: $(METAL_HASHES)/route
	$(call pnr_stage_env,metal_3_route,RESULTS=$(METAL_RESULTS) METAL_DEF=$(METAL_RESULTS)/7_metal_cut.def \
	  METAL_ROUTE=$(METAL_RESULTS)/metal_route.txt METAL_SPACING='$(METAL_SPACING)',eco/metal/route_held.tcl)
	@if grep -q '^violation type' $(METAL_RESULTS)/metal_route_drc.rpt; then \
	  echo "== metal_3_route: the router left violations"; grep -A3 '^violation type' $(METAL_RESULTS)/metal_route_drc.rpt; exit 1; fi

metal-route: $(METAL_RESULTS)/metal_routed.def

# the new wiring spliced into the cut DEF, then the final database, netlist, parasitics and GDS
$(METAL_RESULTS)/8_final.def: $(METAL_RESULTS)/7_metal_cut.def $(METAL_RESULTS)/metal_routed.def \
  $(METAL_RESULTS)/metal_route.txt eco/metal/wires.py
	python3 eco/metal/wires.py splice --def $(METAL_RESULTS)/7_metal_cut.def --routed $(METAL_RESULTS)/metal_routed.def \
	  --nets $(METAL_RESULTS)/metal_route.txt --out $@

$(METAL_HASHES)/finish: $(METAL_RESULTS)/8_final.def $(SDC_FUNC) eco/metal/finish.tcl flow/gds.py flow/setup.tcl \
                        flow/checks.tcl flow/metrics.tcl flow/clocks.tcl $(CELL_GDS) FORCE
	$(call update_hash,$(PNR_DONT_USE))

$(METAL_RESULTS)/8_final.odb $(METAL_RESULTS)/8_final.v $(METAL_RESULTS)/8_final.sdc $(METAL_RESULTS)/8_final.spef \
  $(METAL_RESULTS)/8_final.gds &: $(METAL_HASHES)/finish
	@mkdir -p $(METAL_RESULTS)/tech
	cp $(TECH_LEF) $(METAL_RESULTS)/tech/
	$(call pnr_stage_env,metal_4_final,RESULTS=$(METAL_RESULTS),eco/metal/finish.tcl)
	$(call run_stage,metal_4_gds,$(LAYOUT_EDITOR) -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(METAL_RESULTS)/8_final.def -rd gds_file=$(METAL_RESULTS)/8_final.gds -rd top=$(DESIGN) \
	  -rd tech_lef=$(abspath $(TECH_LEF)) -rd lefs='$(CELL_LEFS)' -rd gds_files='$(CELL_GDS)')

# the chain file traced through the new netlist, and the spare table with the used spares marked
$(METAL_RESULTS)/scan_chains.tsv: $(METAL_RESULTS)/8_final.v $(COMPACT_RESULTS)/scan_chains_ordered.tsv eco/metal/records.py
	python3 eco/metal/records.py chains --chains $(COMPACT_RESULTS)/scan_chains_ordered.tsv --netlist $< --out $@

$(METAL_RESULTS)/spare_cells.tsv: $(COMPACT_RESULTS)/spare_cells.tsv $(METAL_CHANGE) eco/metal/records.py
	python3 eco/metal/records.py spares --spares $< --change $(METAL_CHANGE) --out $@

metal-layout: $(METAL_RESULTS)/8_final.gds $(METAL_RESULTS)/scan_chains.tsv $(METAL_RESULTS)/spare_cells.tsv

# picture of the changed area: the used spares in red, the wiring routed again by layer
metal-picture: $(METAL_RESULTS)/8_final.def $(METAL_RESULTS)/metal_route.txt $(METAL_CHANGE) eco/picture.py
	{ printf 'change\tobject\n'; awk -F'\t' '$$1 == "gate" || $$1 == "flop" {print "added\t" $$2}' $(METAL_CHANGE); \
	  sed 's/^/rerouted\t/' $(METAL_RESULTS)/metal_route.txt; } > $(METAL_RESULTS)/metal_picture_changes.tsv
	python3 eco/picture.py --def $(METAL_RESULTS)/8_final.def --changes $(METAL_RESULTS)/metal_picture_changes.tsv \
	  --lefs $(CELL_LEFS) --out $(METAL_RESULTS)/metal_area.png

# Endpoint slack of release 2.1 against release 2.0, one corner and mode a session. Release 2.0's port budgets
# count from the register nearest the mean clock arrival; release 2.1 is timed from the same registers, so
# that a new pick of that register does not pass for a change of the layout.
METAL_TIMING := $(METAL_RESULTS)/timing
METAL_TIMING_CASES := $(foreach corner,slow typical fast,$(foreach mode,func shift,$(corner)_$(mode)))

$(METAL_TIMING)/before/%.tsv: $(COMPACT_RESULTS)/8_final.odb $(COMPACT_RESULTS)/8_final.spef eco/metal/endpoint_slacks.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,metal_slack_before_$*,RESULTS=$(COMPACT_RESULTS) CORNERS=$(word 1,$(subst _, ,$*)) \
	  MODE=$(word 2,$(subst _, ,$*)) MODE_SDC=constraints/$(DESIGN)_$(word 2,$(subst _, ,$*)).sdc SLACK_TABLE=$@,eco/metal/endpoint_slacks.tcl)

$(METAL_TIMING)/after/%.tsv: $(METAL_RESULTS)/8_final.odb $(METAL_RESULTS)/8_final.spef $(METAL_TIMING)/before/%.tsv \
  eco/metal/endpoint_slacks.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,metal_slack_after_$*,RESULTS=$(METAL_RESULTS) CORNERS=$(word 1,$(subst _, ,$*)) \
	  MODE=$(word 2,$(subst _, ,$*)) MODE_SDC=constraints/$(DESIGN)_$(word 2,$(subst _, ,$*)).sdc \
	  REFERENCE_PINS=$(METAL_TIMING)/before/$*.tsv.references SLACK_TABLE=$@,eco/metal/endpoint_slacks.tcl)

# clock arrival at the sinks of the leaf nets that the change moved flops onto and off, against their clock's mean
METAL_LEAVES := clknet_leaf_14_clk_ring clknet_leaf_79_clk_core clknet_leaf_76_clk_core

$(METAL_TIMING)/leaves_%.tsv: $(METAL_RESULTS)/8_final.odb $(METAL_RESULTS)/8_final.spef eco/metal/leaf_arrivals.tcl
	@mkdir -p $(@D)
	$(call pnr_stage_env,metal_leaves_$*,RESULTS=$(METAL_RESULTS) CORNERS=$* LEAF_NETS='$(METAL_LEAVES)' \
	  ARRIVAL_TABLE=$@,eco/metal/leaf_arrivals.tcl)

.PRECIOUS: $(METAL_TIMING)/before/%.tsv $(METAL_TIMING)/after/%.tsv
.PHONY: metal-timing
metal-timing: LOGS = $(METAL_LOGS)
metal-timing: $(foreach case,$(METAL_TIMING_CASES),$(METAL_TIMING)/after/$(case).tsv) eco/metal/timing_compare.py \
  $(foreach corner,slow typical fast,$(METAL_TIMING)/leaves_$(corner).tsv)
	python3 eco/metal/timing_compare.py --before $(METAL_TIMING)/before --after $(METAL_TIMING)/after \
	  --netlist $(METAL_RESULTS)/8_final.v --libs $(LIBS_SLOW) --route $(METAL_RESULTS)/metal_route.txt \
	  --cut $(METAL_RESULTS)/metal_cut_report.tsv --changes $(METAL_RESULTS)/metal_changes.tsv \
	  --report $(METAL_TIMING)/compare.tsv

# Records for runs/: the mapping of the change onto spares, the spare table with the used spares marked, and
# the picture of the changed area
.PHONY: metal-records
metal-records: $(METAL_RESULTS)/spare_cells.tsv $(COMPACT_RESULTS)/spare_cells.tsv $(METAL_CHANGE) eco/metal/records.py \
  metal-picture
	python3 eco/metal/records.py mapping --spares $(COMPACT_RESULTS)/spare_cells.tsv --change $(METAL_CHANGE) \
	  --out $(METAL_RESULTS)/spare_map.tsv
	{ echo '# Written by make metal-records from eco/metal/change.tsv and the spare table of release 2.0 (run c11)'; \
	  cat $(METAL_RESULTS)/spare_map.tsv; } > runs/metal_spare_map.tsv
	{ echo '# Written by make metal-records from the metal-only layout ($(METAL_VIEWS_LAYOUT)): release 2.0 spares, used ones marked'; \
	  cat $(METAL_RESULTS)/spare_cells.tsv; } > runs/metal_spare_cells.tsv
	convert $(METAL_RESULTS)/metal_area.png -resize 1200x -colors 256 runs/metal_area.png

# the GDS layers whose shapes differ from release 2.0's
$(METAL_RESULTS)/masks.tsv: $(METAL_RESULTS)/8_final.gds $(COMPACT_RESULTS)/8_final.gds scripts/gds_layer_diff.py
	python3 scripts/gds_layer_diff.py --before $(COMPACT_RESULTS)/8_final.gds --after $< --report $@

.PHONY: metal-masks
metal-masks: $(METAL_RESULTS)/masks.tsv

# the released nets that carry each signal the change taps, with their wiring layers: the candidates that
# eco/metal/change.tsv chose from
.PHONY: metal-taps
metal-taps: $(COMPACT_RESULTS)/8_final.v $(COMPACT_RESULTS)/8_final.def eco/metal/find_taps.py eco/cone_diff.py
	@mkdir -p $(METAL_RESULTS)
	python3 eco/metal/find_taps.py --netlist $(COMPACT_RESULTS)/8_final.v --def $(COMPACT_RESULTS)/8_final.def \
	  --libs $(LIBS_SLOW) --out $(METAL_RESULTS)/taps.tsv
