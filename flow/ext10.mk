# ==============================================================================
# ext10.mk : ten-direction derivative of revision 1.1
# ==============================================================================

# The derivative is revision 1.1 with the top parameter EXT_DIRS set to 10. It
# is laid out from synthesis in a patched copy of the tree, like the low-power
# level, with the settings of EXT10_SETTINGS over the defaults. The copy sets
# the parameter's default in the top, because the sign-off and the testbench
# take no parameter override, and names the testbench's vectors at 10.
EXT10_DIR      := $(BUILD)/ext10
EXT10_TREE     := $(EXT10_DIR)/tree
EXT10_FLOW     := $(EXT10_DIR)/flow
EXT10_STAGE    := $(EXT10_FLOW)/pnr
EXT10_REPORTS  := $(EXT10_FLOW)/reports
EXT10_JSON     := $(EXT10_DIR)/design.json
EXT10_SETTINGS := flow/ext10_settings.mk
EXT10_SIGNOFF  ?= build/signoff_ext10
EXT10_GDS      := $(EXT10_FLOW)/$(DESIGN_TOP).gds
EXT10_DIRS     := 10
EXT10_VECTORS  := tb/vectors_ext10

EXT10_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory -C $(EXT10_TREE) BUILD=$(abspath $(EXT10_FLOW)) \
    FLOW_SETTINGS=$(EXT10_SETTINGS)

.PHONY: ext10 ext10-tree ext10-synth ext10-place ext10-gds check-floorplan-ext10 fault-floorplan-ext10 \
        signoff-ext10 own-checks-ext10

ext10: ext10-tree
	@$(EXT10_MAKE) eco

# ------------------------------------------------------------------------------
# Patched tree at EXT_DIRS = 10
# ------------------------------------------------------------------------------
ext10-tree: $(EXT10_JSON)

$(EXT10_DIR)/tree.sum: $(LP_SOURCES) build/.present FORCE
	$(stamp_on_hash)

$(EXT10_JSON): $(EXT10_DIR)/tree.sum
	$(call patched_tree,$(EXT10_TREE),$@)
	@sed -i 's/^\(  parameter int EXT_DIRS = \)6$$/\1$(EXT10_DIRS)/' $(EXT10_TREE)/rtl/$(DESIGN_TOP).sv
	@grep -q '^  parameter int EXT_DIRS = $(EXT10_DIRS)$$' $(EXT10_TREE)/rtl/$(DESIGN_TOP).sv \
	    || { echo "ext10: no EXT_DIRS parameter to set in rtl/$(DESIGN_TOP).sv"; rm -f $@; exit 1; }
	@python3 -c 'import json, sys; \
	    name, dirs, vectors = sys.argv[1:4]; d = json.load(open(name)); b = d["bench"]; \
	    b["defines"] = ["BFE_EXT_DIRS=" + dirs]; b["data"] = [vectors]; \
	    json.dump(d, open(name, "w"), indent=2)' $@ $(EXT10_DIRS) $(EXT10_VECTORS)
	@echo "ext10: patched tree at EXT_DIRS = $(EXT10_DIRS) in $(EXT10_TREE)"

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
ext10-synth: ext10-tree
	@$(EXT10_MAKE) synth

ext10-place: ext10-tree
	@$(EXT10_MAKE) $(abspath $(EXT10_STAGE))/5_place.odb

ext10-gds: ext10-tree
	@$(EXT10_MAKE) gds

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Fourteen macros, strip 10 alone at the top of the east column with its pins
# facing down. The check must fail on a copy with a cell in the keep-out and
# on one with strip 10 turned.
EXT10_FAULTS    := $(EXT10_DIR)/faults
EXT10_PLAN_ARGS := --limits signoff/bfe_chip_ext10.limits.toml --macros 14 --lone-strip upper

check-floorplan-ext10: ext10-place
	python3 scripts/check_floorplan.py $(EXT10_STAGE)/5_place.def $(EXT10_PLAN_ARGS)

fault-floorplan-ext10: ext10-place
	@mkdir -p $(EXT10_FAULTS)
	@cp $(EXT10_STAGE)/5_place.def $(EXT10_FAULTS)/keepout_fault.def
	@python3 tests/faults/cell_in_keepout.py $(EXT10_FAULTS)/keepout_fault.def
	$(call must_fail,keepout_fault,python3 scripts/check_floorplan.py $(EXT10_FAULTS)/keepout_fault.def \
	    $(EXT10_PLAN_ARGS),$(EXT10_FAULTS)/keepout_fault.log,lies in it,the floorplan check)
	@cp $(EXT10_STAGE)/5_place.def $(EXT10_FAULTS)/lone_strip_fault.def
	@python3 tests/faults/flip_lone_strip.py $(EXT10_FAULTS)/lone_strip_fault.def
	$(call must_fail,lone_strip_fault,python3 scripts/check_floorplan.py $(EXT10_FAULTS)/lone_strip_fault.def \
	    $(EXT10_PLAN_ARGS),$(EXT10_FAULTS)/lone_strip_fault.log,^MISS macros: the lone strip ,the floorplan check)
	@rm -f $(EXT10_FAULTS)/keepout_fault.def $(EXT10_FAULTS)/lone_strip_fault.def

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------
# The own checks run in the patched tree, whose testbenches and scripts then
# take the derivative's sizes, on this level's layout and netlist. The tree
# check holds the level's targets and reports release 2.0's goals beside them.
EXT10_HANDOFF := handoff/ext10
EXT10_CLOCK_TARGETS := --insertion 3.50 --skew-slow 0.50 --skew-fast 0.38 --insertion-goal 3.0 --skew-goal 0.25
EXT10_CHECKS = $(call level_checks,$(EXT10_TREE),$(EXT10_FLOW),$(EXT10_SETTINGS),$(EXT10_SIGNOFF),$(EXT10_HANDOFF)) \
    CLOCK_TARGETS="$(EXT10_CLOCK_TARGETS)"

signoff-ext10: ext10-gds check-floorplan-ext10 fault-floorplan-ext10
	signoff run signoff/bfe_chip_ext10.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(EXT10_SIGNOFF)
	$(MAKE) --no-print-directory own-checks-ext10

# The gate-level BIST also takes a fault into strip 10 and into the parent
# table, the macros that move in the register map at 10. Every check runs,
# and the target fails if any of them did.
own-checks-ext10: ext10-tree
	@status=0; \
	$(EXT10_CHECKS) own-checks check-clock-tree fault-clock-tree || status=1; \
	for macro in 10 13; do \
	    $(EXT10_CHECKS) fault-bist-gate BIST_FAULT_MACRO=$$macro \
	        BIST_FAULT_DIR=$(abspath $(EXT10_FLOW))/checks/fault_bist_gate_$$macro || status=1; \
	done; \
	exit $$status

# Writes the level's [power] sources from its routed DEF.
supply-points-ext10:
	python3 scripts/supply_points.py $(EXT10_STAGE)/final.def --toml signoff/bfe_chip_ext10.toml

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The level's flow through global placement, with the early sign-off and the
# floorplan check.
.PHONY: ci-vectors-ext10 ci-signoff-ext10 ci-early-ext10 ci-floorplan-ext10 supply-points-ext10

# The committed vectors at 10 must be those that the committed model gives.
ci-vectors-ext10:
	python3 tb/gen_vectors.py --ext-dirs $(EXT10_DIRS) --out $(CI_DIR)/$(notdir $(EXT10_VECTORS))
	diff -r $(EXT10_VECTORS) $(CI_DIR)/$(notdir $(EXT10_VECTORS))

ci-signoff-ext10: ext10-tree
	signoff run signoff/bfe_chip_ext10.toml --only lock,design,bench --out $(CI_DIR)/signoff_ext10

ci-early-ext10: ext10-place
	signoff run signoff/bfe_chip_ext10.toml --early $(EXT10_STAGE)/5_place.def --out $(CI_DIR)/early_ext10

ci-floorplan-ext10: check-floorplan-ext10 fault-floorplan-ext10
