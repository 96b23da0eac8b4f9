# Equivalence check of a netlist against the RTL

# eqcheck refuses paths through links and inputs in its own folder: work in the real folder, inputs one below
EQUIV_WORK ?= $(realpath $(RESULTS))/equiv
EQUIV_NETLIST ?= $(RESULTS)/3_1_gpl_equiv.v
WORK := $(EQUIV_WORK)
LIBS := $(LIBS_SLOW)

# The copy of the netlist has the top's scan outputs turned into wires, as the reference has none. The
# netlist after global placement is written without them, so its copy is unchanged.
.PHONY: check
check:
	rm -rf $(WORK)
	mkdir -p $(WORK)/in
	cp -r $(SYNTH_STAGES) $(WORK)/in/stages
	perl -0pe 's/^(module\s+$(TOP)\s*\([^;]*?),\s*scan_out(\s*\);)/$$1$$2/m; s/^(\s*)output(\s+\[\d+:0\]\s+scan_out;)/$$1wire$$2/m' \
	  $(EQUIV_NETLIST) > $(WORK)/in/net.v
	$(EQUIV_REF) --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(WORK)/in/findings.txt -o $(WORK)/in/ref.v $(RTL_FILES)
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(foreach lib,$(LIBS),'$(lib)',)|" -e 's|,]|]|' -e 's|@THREADS@|$(THREADS)|' \
	  $(EQUIV_JOB) > $(WORK)/job.yaml
	cd $(WORK) && $(EQUIV) --config job.yaml
