# Equivalence check of the netlist after global placement against the RTL

# eqcheck refuses paths through links and inputs in its own folder: work in the real folder, inputs one below
WORK := $(realpath $(RESULTS))/equiv
LIBS := $(LIBS_SLOW)

.PHONY: check
check:
	rm -rf $(WORK)
	mkdir -p $(WORK)/in
	cp -r $(SYNTH_STAGES) $(WORK)/in/stages
	cp $(RESULTS)/3_1_gpl_equiv.v $(WORK)/in/net.v
	$(EQUIV_REF) --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(WORK)/in/findings.txt -o $(WORK)/in/ref.v $(RTL_FILES)
	sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBS@|$(foreach lib,$(LIBS),'$(lib)',)|" -e 's|,]|]|' -e 's|@THREADS@|$(THREADS)|' \
	  $(EQUIV_JOB) > $(WORK)/job.yaml
	cd $(WORK) && $(EQUIV) --config job.yaml
