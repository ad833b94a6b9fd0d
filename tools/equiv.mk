# ============================================================================
# equiv.mk   Equivalence commands and settings
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
EQUIV_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS     = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                 $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# reference: flat word-level copy of the RTL, ports that the netlist lacks
# taken off; the script appends the output file and the RTL files
RUN_EQUIV_REF  = $(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
                 $(addprefix --remove-port ,$(EQUIV_DROP_PORTS)) -o

# proof: RUN_EQUIV of tools.mk on the job that the script fills in
EQUIV_TEMPLATE = tools/equiv_job.yaml

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 1200
