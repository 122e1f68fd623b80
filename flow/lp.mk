# ==============================================================================
# lp.mk : low-power implementation of revision 1.1
# ==============================================================================

# The level is laid out again from synthesis, in a copy of the tree patched as
# for release 1.1, with the settings of LP_SETTINGS over the defaults. The
# copy is made again whenever any file of the project changes, so that a run
# never lays out with a stale script.
#
# Release 2.0.1 is release 2.0's routed layout with engineering change 2
# (ECO2_PATCH) made on its spare cells. Release 2.0 is laid out in a second
# copy with the change taken back out. The copy with the change is only
# synthesized, for the map of the new logic and for the sign-off.
LP_DIR      := $(BUILD)/lp
LP_TREE     := $(LP_DIR)/tree
LP_FLOW     := $(LP_DIR)/flow
LP_STAGE    := $(LP_FLOW)/pnr
LP_REPORTS  := $(LP_FLOW)/reports
LP_JSON     := $(LP_DIR)/design.json
LP_SETTINGS := flow/lp_settings.mk
LP_SIGNOFF  ?= build/signoff_lp
LP_GDS      := $(LP_FLOW)/$(DESIGN_TOP).gds
LP_SOURCES  := $(shell git ls-files -co --exclude-standard 2>/dev/null | grep -v '^build')

LP_BASE_DIR   := $(LP_DIR)/base
LP_BASE_TREE  := $(LP_BASE_DIR)/tree
LP_BASE_FLOW  := $(LP_BASE_DIR)/flow
LP_BASE_STAGE := $(LP_BASE_FLOW)/pnr
LP_BASE_JSON  := $(LP_BASE_DIR)/design.json
ECO2_PATCH    := eco/eco2.patch
ECO2_EDITS    := $(LP_DIR)/edits.tcl
ECO2_MAP      := $(LP_DIR)/spare_map.rpt
ECO2_USED     := $(LP_DIR)/spares_used.txt
ECO2_HELD     := scan_en=0 test_mode=0

# The tree's make takes folders from this one's environment where it has no
# setting of its own, so every folder is given by its absolute path, and this
# make's command line is kept from it.
LP_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory -C $(LP_TREE) BUILD=$(abspath $(LP_FLOW)) \
    FLOW_SETTINGS=$(LP_SETTINGS)
LP_BASE_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory -C $(LP_BASE_TREE) BUILD=$(abspath $(LP_BASE_FLOW)) \
    FLOW_SETTINGS=$(LP_SETTINGS)

.PHONY: lp lp-tree lp-synth lp-place lp-gds check-floorplan-lp fault-floorplan-lp signoff-lp own-checks-lp handoff-lp

lp: lp-tree
	@$(LP_BASE_MAKE) eco
	@$(LP_MAKE) synth
	@$(MAKE) --no-print-directory $(LP_STAGE)/final.def

# ------------------------------------------------------------------------------
# Patched trees
# ------------------------------------------------------------------------------
lp-tree: $(LP_JSON) $(LP_BASE_JSON)

$(LP_DIR)/tree.sum: $(LP_SOURCES) build/.present FORCE
	$(stamp_on_hash)

$(LP_JSON): $(LP_DIR)/tree.sum
	$(call patched_tree,$(LP_TREE),$@)
	@echo "lp: patched tree in $(LP_TREE)"

$(LP_BASE_JSON): $(LP_DIR)/tree.sum
	$(call patched_tree,$(LP_BASE_TREE),$@)
	@patch -R -d $(LP_BASE_TREE) -p1 --no-backup-if-mismatch -s < $(ECO2_PATCH)
	@echo "lp: release 2.0 in $(LP_BASE_TREE)"

# ------------------------------------------------------------------------------
# Stages of release 2.0
# ------------------------------------------------------------------------------
lp-synth: lp-tree
	@$(LP_MAKE) synth

lp-place: lp-tree
	@$(LP_BASE_MAKE) $(abspath $(LP_BASE_STAGE))/5_place.odb

# ------------------------------------------------------------------------------
# Engineering change 2 on release 2.0's routed database
# ------------------------------------------------------------------------------
# The tree's makes run first from the lp target, so that their stamps are
# judged by their own rules.
$(LP_DIR)/map.sum: $(LP_FLOW)/synth/$(DESIGN_TOP).v $(LP_BASE_STAGE)/10_eco.odb $(LP_BASE_STAGE)/final.def \
                   scripts/eco_map.py flow/lp.mk FORCE
	$(stamp_on_hash)

$(ECO2_EDITS): $(LP_DIR)/map.sum
	@python3 scripts/eco_map.py --old $(LP_BASE_STAGE)/10_eco.v --def $(LP_BASE_STAGE)/final.def \
	    --new $(LP_FLOW)/synth/$(DESIGN_TOP).v --lib $(LIB_SLOW) --spares $(LP_BASE_FLOW)/reports/spares.csv \
	    --hold $(ECO2_HELD) --prefix eco2 --edits $@ --report $(ECO2_MAP) || { rm -f $@; exit 1; }
	@awk '/^spare_/ { print $$1 }' $(ECO2_MAP) > $(ECO2_USED)

$(LP_DIR)/route.sum: $(ECO2_EDITS) $(LP_BASE_STAGE)/10_eco.odb flow/metal_eco.tcl $(PNR_COMMON) flow/backend.mk \
                     flow/spare_map.tcl FORCE
	$(stamp_on_hash)

$(LP_STAGE)/11_eco2.odb: $(LP_DIR)/route.sum
	@mkdir -p $(LP_STAGE) $(LP_REPORTS) $(LP_FLOW)/logs
	@start=$$(date +%s); \
	ECO_NAME=eco2 ECO_START=$(LP_BASE_STAGE)/10_eco.odb ECO_EDITS=$(ECO2_EDITS) STAGE_DIR=$(LP_STAGE) \
	    REPORT_DIR=$(LP_REPORTS) $(call run_pnr,flow/metal_eco.tcl,$(LP_FLOW)/logs/11_eco2.log) \
	    || { tail -20 $(LP_FLOW)/logs/11_eco2.log; rm -f $@; exit 1; }; \
	echo "stage 11_eco2 $$(( $$(date +%s) - start )) s"
	@grep "^eco2:" $(LP_FLOW)/logs/11_eco2.log

$(LP_STAGE)/final.def: $(LP_STAGE)/11_eco2.odb
	@cp $(LP_STAGE)/11_eco2.def $@

# The release's GDS recipes on the change's DEF; -o keeps the tree's make from
# building that DEF by its own rules.
lp-gds: lp
	@$(LP_MAKE) -o $(abspath $(LP_STAGE))/final.def gds

# ------------------------------------------------------------------------------
# Floorplan against release 1.0
# ------------------------------------------------------------------------------
# The macros must keep release 1.0's places and orientations, and the check
# must fail on a copy with one macro moved by a site.
LP_FAULTS := $(LP_DIR)/faults

check-floorplan-lp: lp-place $(FINAL_DEF)
	python3 scripts/check_floorplan.py $(LP_BASE_STAGE)/5_place.def --release $(FINAL_DEF)

fault-floorplan-lp: lp-place $(FINAL_DEF)
	@mkdir -p $(LP_FAULTS)
	@cp $(LP_BASE_STAGE)/5_place.def $(LP_FAULTS)/moved_macro.def
	@python3 tests/faults/move_macro.py $(LP_FAULTS)/moved_macro.def
	$(call must_fail,moved_macro,python3 scripts/check_floorplan.py $(LP_FAULTS)/moved_macro.def \
	    --release $(FINAL_DEF),$(LP_FAULTS)/moved_macro.log,^MISS release: macro ,the floorplan check)
	@rm -f $(LP_FAULTS)/moved_macro.def

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------
# The own checks run in the patched tree, so that its testbenches expect
# revision 1.1, on this level's layout and netlist. The chain description of
# release 2.0 is the committed one.
LP_HANDOFF := handoff/2.0
# $(call level_checks,TREE,FLOW,SETTINGS,SIGN-OFF,HAND-OFF[,FINAL STAGE]): the own
# checks of a level laid out in a patched copy, run in that copy on the level's
# files. The final stage is 10_eco unless named.
level_checks = MAKEFLAGS= $(MAKE) --no-print-directory -C $(1) -k BUILD=$(abspath $(2)) \
    FLOW_SETTINGS=$(3) SIM_CHECK_DIR=$(abspath $(2))/checks \
    REGISTER_RECORD=$(abspath $(2))/synth/registers.tsv SDF_DIR=$(abspath $(2))/sdf \
    HANDOFF_DIR=$(abspath $(2))/handoff FINAL_DEF=$(abspath $(2))/pnr/final.def \
    CHIP_GDS=$(abspath $(2))/$(DESIGN_TOP).gds NETLIST_ROUTED=$(abspath $(2))/pnr/$(or $(6),10_eco).v \
    DEF_ROUTED=$(abspath $(2))/pnr/$(or $(6),10_eco).def DB_ROUTED=$(abspath $(2))/pnr/$(or $(6),10_eco).odb \
    SPEF_ROUTED=$(abspath $(2))/pnr/$(or $(6),10_eco).spef SIGNOFF_DIR=$(abspath $(4)) \
    SCAN_CHAINS_FILE=$(abspath $(5))/scan_chains.txt \
    CLOCK_CHECK_DB=$(abspath $(2))/pnr/$(or $(6),10_eco).odb CLOCK_CHECK_SPEF_DIR=$(abspath $(4))/parasitics \
    CLOCK_CHECK_DIR=$(abspath $(2))/checks/clock
unexport level_checks
LP_CHECKS = $(call level_checks,$(LP_TREE),$(LP_FLOW),$(LP_SETTINGS),$(LP_SIGNOFF),$(LP_HANDOFF),11_eco2) \
    USED_SPARES=$(abspath $(ECO2_USED))

signoff-lp: lp-gds check-floorplan-lp fault-floorplan-lp
	signoff run signoff/bfe_chip_lp.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(LP_SIGNOFF)
	$(MAKE) --no-print-directory own-checks-lp

own-checks-lp: lp-tree
	$(LP_CHECKS) own-checks check-clock-tree fault-clock-tree

# ------------------------------------------------------------------------------
# Hand-off views of release 2.0
# ------------------------------------------------------------------------------
LP_RUN ?= $(notdir $(BUILD))-lp

handoff-lp: lp-gds
	@$(MAKE) --no-print-directory handoff HANDOFF_ODB=$(LP_STAGE)/11_eco2.odb HANDOFF_DEF=$(LP_STAGE)/final.def \
	    HANDOFF_NETLIST=$(LP_STAGE)/11_eco2.v HANDOFF_SPEF=$(LP_STAGE)/11_eco2.spef HANDOFF_GDS=$(LP_GDS) \
	    HANDOFF_DIR=$(LP_FLOW)/handoff HANDOFF_KEPT=$(LP_HANDOFF) NETLIST_ROUTED=$(LP_STAGE)/11_eco2.v \
	    DEF_ROUTED=$(LP_STAGE)/11_eco2.def SIGNOFF_DIR=$(LP_SIGNOFF) HANDOFF_USED_SPARES=$(ECO2_USED) \
	    HANDOFF_RUN=$(LP_RUN)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The level's flow through global placement, with the early sign-off and the
# floorplan check against release 1.0.
.PHONY: ci-early-lp ci-floorplan-lp

ci-early-lp: lp-place
	signoff run signoff/bfe_chip_lp.toml --early $(LP_BASE_STAGE)/5_place.def --out $(CI_DIR)/early_lp

ci-floorplan-lp: check-floorplan-lp fault-floorplan-lp
