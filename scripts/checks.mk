# Scan shift and four-state checks

include tools/checks_tools.mk

SCAN_SIM_NETLIST ?= build/ofdm_acq/8_final.v
SCAN_SIM_CHAINS ?= build/ofdm_acq/scan_chains.tsv
SCAN_SIM_SIMULATOR ?= verilator
CHECK_THREADS ?= 3
SCAN_SIM_OUT ?= build/scan_sim/run
FOUR_STATE_RTL ?= rtl
FOUR_STATE_TB ?= tb
FOUR_STATE_OUT ?= build/four_state/run
LANES ?= 8

.PHONY: scan-sim four-state

# shift through every chain of a netlist: make scan-sim SCAN_SIM_NETLIST=build/ofdm_acq/3_1_gpl.v
scan-sim:
	python3 scripts/scan_shift_sim.py $(SCAN_SIM_NETLIST) --chains $(SCAN_SIM_CHAINS) \
	  --simulator $(SCAN_SIM_SIMULATOR) --threads $(CHECK_THREADS) --out $(SCAN_SIM_OUT)

# no unknown control output after reset, in the RTL
four-state:
	$(FOUR_STATE) --rtl-dir $(FOUR_STATE_RTL) --tb-dir $(FOUR_STATE_TB) --out $(FOUR_STATE_OUT) --lanes $(LANES) --threads $(CHECK_THREADS)
