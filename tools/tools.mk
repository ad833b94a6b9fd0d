# ============================================================================
# tools.mk   Tool commands of the implementation flow
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# ----------------------------------------------------------------------------
# Commands used by the Makefile
# ----------------------------------------------------------------------------
# synthesis: run the script with the environment that the Makefile exports
RUN_SYNTH    = $(SYNTH_TOOL) tools/synth.tcl
# layout: run one stage script of flow/ and exit
RUN_PNR      = $(PNR_TOOL) -exit
# layout: extraction keeps its parasitics over shorts and opens of the route
PNR_EXTRACT  = -allow_connection_faults
# simulation: compile and run a file list at once, threads pinned
RUN_SIM      = $(SIM_TOOL) sim --threads 2
# equivalence: run a job file
RUN_EQUIV    = $(EQUIV_TOOL) --config
# layout: the layout tool's own wiring check, sourced by the routed stages,
# and its own repair options, sourced by every stage
PNR_HOOKS    = ROUTE_CHECK_TCL=$(abspath tools/route_check.tcl) \
               REPAIR_OPTIONS_TCL=$(abspath tools/repair_options.tcl)
