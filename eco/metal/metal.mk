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

$(METAL_RESULTS)/1_synth.v: $(METAL_HASHES)/synth
	@rm -rf $(abspath $(METAL_RESULTS))/synth_stages
	$(call run_stage,metal_1_synth,env DONT_USE='$(DONT_USE)' RTL_FILES='$(METAL_RTL_FILES)' \
	  SYNTH_NETLIST=$@ SYNTH_STAGES=$(abspath $(METAL_RESULTS))/synth_stages SYNTH_REPORT=$(METAL_RESULTS)/synth_cells.txt $(SYNTH))

metal-synth: $(METAL_RESULTS)/1_synth.v
