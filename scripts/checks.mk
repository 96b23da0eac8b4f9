# Scan shift and four-state checks

include tools/checks_tools.mk

SCAN_SIM_NETLIST ?= build/ofdm_acq/8_final.v
SCAN_SIM_CHAINS ?= build/ofdm_acq/scan_chains.tsv
SCAN_SIM_SIMULATOR ?= verilator
CHECK_THREADS ?= 3
LANES ?= 8

.PHONY: scan-sim four-state

# shift through every chain of a netlist: make scan-sim SCAN_SIM_NETLIST=build/ofdm_acq/3_1_gpl.v
scan-sim:
	python3 scripts/scan_shift_sim.py $(SCAN_SIM_NETLIST) --chains $(SCAN_SIM_CHAINS) \
	  --simulator $(SCAN_SIM_SIMULATOR) --threads $(CHECK_THREADS) --out build/scan_sim/run

# no unknown control output after reset, in the RTL
four-state:
	$(FOUR_STATE) --out build/four_state/run --lanes $(LANES) --threads $(CHECK_THREADS)
