# ==============================================================================
# tools.mk : how each stage's tool is invoked
# ==============================================================================

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------
SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
EQUIV_TOOL   := eqcheck
SIM_TOOL     := poppy
IMAGE_TOOL   := openroad

# ------------------------------------------------------------------------------
# Commands by stage
# ------------------------------------------------------------------------------
# synthesis: $(call run_synth,LOG)
run_synth    = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1
# place and route: $(call run_pnr,SCRIPT,LOG)
run_pnr      = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1
# pictures: $(call run_image,SCRIPT,LOG)
run_image    = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -exit -no_init -no_splash $(1) > $(2) 2>&1
# gate-level simulation in FOLDER: $(call run_sim,FOLDER,FILE_LIST,TOP,LOG)
run_sim      = (cd $(1) && timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim $(SIM_ARGS) -f $(2) --top $(3) > $(4) 2>&1)
# the same with the delays of an SDF: $(call run_sim_sdf,FOLDER,FILE_LIST,TOP,LOG,SDF,SCOPE,min|max)
run_sim_sdf  = (cd $(1) && timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim $(SIM_SDF_ARGS) -sdf $(7):$(6)=$(5) -f $(2) \
                --top $(3) > $(4) 2>&1)
# true when a timed run in FOLDER listed no violation: $(call sim_no_violation,FOLDER)
sim_no_violation = test "$$(wc -l < $(1)/timing_checks.rpt)" -eq 1
# equivalence: $(call run_equiv,FOLDER,LOG)
run_equiv    = python3 tools/eqcheck_job.py $(1) && (cd $(1) && $(EQUIV_TOOL) --config job.yaml > $(2) 2>&1)

# ------------------------------------------------------------------------------
# Log checks
# ------------------------------------------------------------------------------
# Lines of a log that mean a constraint matched nothing or an object was missed.
SDC_MISS_PATTERN := STA-03(49|51|61|63|66)|STA-047[0-9]|nothing is named|names nothing

# ------------------------------------------------------------------------------
# Tool options by stage
# ------------------------------------------------------------------------------
# The tree builder spends skew on timing unless its skew is bounded.
CTS_TOOL_ARGS := -max_skew 0.15

# The low-power level lets the leaves reach a slower edge at the registers,
# so that a small leaf buffer drives a whole cluster; 200 ps at the slow
# corner keeps the typical corner's clock pins under 150 ps. Its settings
# take these.
CTS_TOOL_ARGS_LOW_POWER := -max_skew 0.15 -max_slew 0.20

# The setup repair ends by sizing every cell, and splitting the loads of weakly
# driven nets, on paths that met as well as on those that failed. This keeps
# that last step to the cells of failing paths (RSZ-9969).
ROUTE_SETUP_TOOL_ARGS_FEW_CELLS := -few_cells

# The kit's cell models run with their zero-delay specify blocks off, and the
# memories take their functional model. Registers start unknown.
SIM_THREADS  ?= 2
SIM_TIMEOUT  ?= 900
SIM_ARGS     := -nospecify +define+FUNCTIONAL --threads $(SIM_THREADS) --seed 1

# Timed runs keep the specify blocks for the SDF's delays and checks. A
# violated check makes its register unknown, so the check that reads the
# register fails; every violation is also listed in timing_checks.rpt.
SIM_SDF_ARGS := +define+FUNCTIONAL -tchk_xgen -tchk_report timing_checks.rpt --threads $(SIM_THREADS) --seed 1
