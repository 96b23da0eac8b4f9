# Tool commands of the flow

THREADS ?= 8

# synthesis (reads the variables exported by the Makefile)
SYNTH = gatesyn tools/synth.tcl

# place and route: every flow/*.tcl stage runs in it
PNR = laypnr -threads $(THREADS) -no_splash -exit

# equivalence of a netlist with the RTL
EQUIV_REF = gatesyn ref --threads $(THREADS)
EQUIV = eqcheck
EQUIV_JOB = tools/eqcheck.yaml.in

# pictures and GDS merge (open tools)
VIEWER = openroad -threads $(THREADS) -no_splash -exit
LAYOUT_EDITOR = klayout -zz
