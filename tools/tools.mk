# Tool commands and their own options, included by the Makefile

THREADS ?= 7

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# layout: a Tcl script on the command line, no prompt, exit at the end
PNR_RUN = $(PNR) -exit -no_init -threads $(THREADS)

# simulator: compile and run at once, four-state unless told otherwise
SIM_RUN = $(SIM) sim
SYNTH_RUN = $(SYNTH)

# Layout: options of the router's own commands
PNR_TOOL_OPTIONS := tools/pnr_options.tcl

# The router's rule check of a routed DEF, with CHECK_DEF and CHECK_REPORT set
ROUTE_CHECK = $(PNR_RUN) tools/route_check.tcl
