# ==============================================================================
# eco1.mk : engineering change 1 on the routed release 1.0
# ==============================================================================

# The patched RTL and testbench live in a copy of the tree, built beside the
# release it changes. The release's own files are never edited.
ECO1_PATCH   := eco/eco1.patch
ECO1_DIR     := $(BUILD)/eco1
ECO1_TREE    := $(ECO1_DIR)/tree
ECO1_FLOW    := $(ECO1_DIR)/flow
ECO1_STAGE   := $(ECO1_FLOW)/pnr
ECO1_REPORTS := $(ECO1_FLOW)/reports
ECO1_JSON    := $(ECO1_DIR)/design.json
ECO1_EDITS   := $(ECO1_DIR)/edits.tcl
ECO1_MAP     := $(ECO1_DIR)/spare_map.rpt
ECO1_USED    := $(ECO1_DIR)/spares_used.txt
ECO1_RENAMED := $(ECO1_DIR)/renamed_registers.tsv
ECO1_NETLIST := $(ECO1_FLOW)/synth/$(DESIGN_TOP).v
ECO1_SIGNOFF ?= build/signoff_eco1
ECO1_STITCH  := u_core.u_spi.status[7]=u_core.u_spi.status[5]
ECO1_HELD    := scan_en=0 test_mode=0

.PHONY: eco1 eco1-tree eco1-synth eco1-gds eco1-compare fault-eco1-compare signoff-eco1 own-checks-eco1 handoff-eco1 \
        eco1-paths

eco1: $(ECO1_STAGE)/final.def

# ------------------------------------------------------------------------------
# Patched tree and its design file
# ------------------------------------------------------------------------------
eco1-tree: $(ECO1_JSON)

$(ECO1_DIR)/tree.sum: $(ECO1_PATCH) $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh scripts/*.py) \
                      build/.present FORCE
	$(stamp_on_hash)

# The design file names the patched sources from the project's root, where
# the sign-off runs.
# $(call patched_tree,TREE,DESIGN_FILE)
define patched_tree
	@rm -rf $(1) && mkdir -p $(1)/build
	@git ls-files -co --exclude-standard -z | grep -z -v '^build' | tar --null -T - -c | tar -x -C $(1)
	@patch -d $(1) -p1 --no-backup-if-mismatch -s < $(ECO1_PATCH)
	@python3 -c 'import json, sys; \
	    d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(1)/design.json $(1) $(2)
endef
unexport patched_tree

$(ECO1_JSON): $(ECO1_DIR)/tree.sum
	$(call patched_tree,$(ECO1_TREE),$@)
	@echo "eco1: patched tree in $(ECO1_TREE)"

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the release's script and settings
# ------------------------------------------------------------------------------
eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_JSON)
	@$(MAKE) --no-print-directory -C $(ECO1_TREE) BUILD=$(abspath $(ECO1_FLOW)) synth

# ------------------------------------------------------------------------------
# Spare-cell map of the new logic
# ------------------------------------------------------------------------------
$(ECO1_DIR)/map.sum: $(ECO1_NETLIST) $(STAGE_DIR)/10_eco.odb $(FINAL_DEF) scripts/eco_map.py flow/eco1.mk FORCE
	$(stamp_on_hash)

$(ECO1_EDITS): $(ECO1_DIR)/map.sum
	@python3 scripts/eco_map.py --old $(STAGE_DIR)/10_eco.v --def $(FINAL_DEF) --new $(ECO1_NETLIST) \
	    --lib $(LIB_SLOW) --spares $(REPORT_DIR)/spares.csv --hold $(ECO1_HELD) --stitch '$(ECO1_STITCH)' \
	    --edits $@ --report $(ECO1_MAP) --renamed $(ECO1_RENAMED) || { rm -f $@; exit 1; }
	@awk '/^spare_/ { print $$1 }' $(ECO1_MAP) > $(ECO1_USED)

# ------------------------------------------------------------------------------
# Edits and routing on the release's final database
# ------------------------------------------------------------------------------
$(ECO1_DIR)/route.sum: $(ECO1_EDITS) $(STAGE_DIR)/10_eco.odb flow/metal_eco.tcl $(PNR_COMMON) flow/backend.mk \
                       flow/spare_map.tcl FORCE
	$(stamp_on_hash)

$(ECO1_STAGE)/11_eco1.odb: $(ECO1_DIR)/route.sum
	@mkdir -p $(ECO1_STAGE) $(ECO1_REPORTS) $(ECO1_FLOW)/logs
	@start=$$(date +%s); \
	ECO_NAME=eco1 ECO_START=$(STAGE_DIR)/10_eco.odb ECO_EDITS=$(ECO1_EDITS) STAGE_DIR=$(ECO1_STAGE) REPORT_DIR=$(ECO1_REPORTS) \
	    $(call run_pnr,flow/metal_eco.tcl,$(ECO1_FLOW)/logs/11_eco1.log) \
	    || { tail -20 $(ECO1_FLOW)/logs/11_eco1.log; rm -f $@; exit 1; }; \
	echo "stage 11_eco1 $$(( $$(date +%s) - start )) s"
	@grep "^eco1:" $(ECO1_FLOW)/logs/11_eco1.log

$(ECO1_STAGE)/final.def: $(ECO1_STAGE)/11_eco1.odb
	@cp $(ECO1_STAGE)/11_eco1.def $@

# The release's GDS recipes, on the change's DEF; -o keeps make from
# rebuilding that DEF by the release's rules. The device-layer fill is then
# taken back from the released GDS.
ECO1_GDS    := $(ECO1_FLOW)/$(DESIGN_TOP).gds
ECO1_MERGED := $(ECO1_FLOW)/gds/merged.gds

eco1-gds: $(ECO1_STAGE)/final.def
	@$(MAKE) --no-print-directory BUILD=$(ECO1_FLOW) CHIP_GDS=$(ECO1_MERGED) -o $(ECO1_STAGE)/final.def gds
	@$(MAKE) --no-print-directory $(ECO1_GDS)

$(ECO1_GDS): $(ECO1_MERGED) $(CHIP_GDS) flow/keep_base_fill.py
	@$(KLAYOUT_RUN) -r flow/keep_base_fill.py -rd changed_gds=$(ECO1_MERGED) -rd released_gds=$(CHIP_GDS) \
	    -rd top_name=$(DESIGN_TOP) -rd output=$@ > $(ECO1_FLOW)/logs/keep_base_fill.log 2>&1 \
	    || { tail -20 $(ECO1_FLOW)/logs/keep_base_fill.log; rm -f $@; exit 1; }
	@grep -a "^keep_base_fill:" $(ECO1_FLOW)/logs/keep_base_fill.log

# ------------------------------------------------------------------------------
# GDS against the release's, layer by layer
# ------------------------------------------------------------------------------
# A metal-only change may differ on the signal metals and their vias, fill
# and pin shapes included, and nowhere else.
ECO1_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

eco1-compare: eco1-gds
	@python3 scripts/gds_compare.py $(CHIP_GDS) $(ECO1_GDS) --layers $(ECO1_LAYERS) \
	    --layer-map $(KIT_KLAYOUT)/tech/sg13g2.lyp > $(ECO1_DIR)/gds_compare.txt 2>&1; \
	status=$$?; cat $(ECO1_DIR)/gds_compare.txt; exit $$status
	@python3 scripts/eco_nets.py $(FINAL_DEF) $(ECO1_STAGE)/final.def > $(ECO1_DIR)/nets.txt; \
	status=$$?; tail -1 $(ECO1_DIR)/nets.txt; exit $$status

# Both checks must fail on a change that moves a cell: a bond pad moved in the
# GDS, and a spare moved by one site in the DEF.
ECO1_FAULTS := $(ECO1_DIR)/faults
ECO1_MOVED  := spare_0_buf

fault-eco1-compare: eco1-gds
	@mkdir -p $(ECO1_FAULTS)
	@$(PYTHON_EXE) tests/faults/move_bondpad.py $(ECO1_GDS) $(ECO1_FAULTS)/moved_bondpad.gds \
	    --bondpad $(BONDPAD_CELL) --top $(DESIGN_TOP)
	$(call must_fail,moved_bondpad,python3 scripts/gds_compare.py $(CHIP_GDS) $(ECO1_FAULTS)/moved_bondpad.gds \
	    --layers $(ECO1_LAYERS) --layer-map $(KIT_KLAYOUT)/tech/sg13g2.lyp,$(ECO1_FAULTS)/moved_bondpad.log,$(strip \
	    )^ +126/0 +TopMetal1.drawing .*differs$(comma) FAIL$$,the layer comparison)
	@rm -f $(ECO1_FAULTS)/moved_bondpad.gds
	@awk '!done && $$2 == "$(ECO1_MOVED)" { $$8 = $$8 + 480; done = 1 } { print }' $(ECO1_STAGE)/final.def \
	    > $(ECO1_FAULTS)/moved_spare.def
	$(call must_fail,moved_spare,python3 scripts/eco_nets.py $(FINAL_DEF) $(ECO1_FAULTS)/moved_spare.def,$(strip \
	    )$(ECO1_FAULTS)/moved_spare.log,^eco_nets: cell $(ECO1_MOVED): ,the net and cell comparison)
	@rm -f $(ECO1_FAULTS)/moved_spare.def

# ------------------------------------------------------------------------------
# Sign-off of the change and its own checks
# ------------------------------------------------------------------------------
# The own checks run in the patched tree, so that its testbenches and scripts
# expect revision 1.1, on the change's layout and netlist. This make exports
# its variables, and the tree's makes take a default from the environment, so
# every folder is given here by its absolute path, and this make's command line
# is kept from the tree's nested makes.
ECO1_CHECKS = MAKEFLAGS= $(MAKE) --no-print-directory -C $(ECO1_TREE) -k BUILD=$(abspath $(ECO1_FLOW)) \
    SIM_CHECK_DIR=$(abspath $(ECO1_FLOW))/checks REGISTER_RECORD=$(abspath $(ECO1_FLOW))/synth/registers.tsv \
    SDF_DIR=$(abspath $(ECO1_FLOW))/sdf HANDOFF_DIR=$(abspath $(ECO1_FLOW))/handoff \
    FINAL_DEF=$(abspath $(ECO1_STAGE))/final.def CHIP_GDS=$(abspath $(ECO1_GDS)) \
    NETLIST_ROUTED=$(abspath $(ECO1_STAGE)/11_eco1.v) DEF_ROUTED=$(abspath $(ECO1_STAGE)/11_eco1.def) \
    DB_ROUTED=$(abspath $(ECO1_STAGE)/11_eco1.odb) SPEF_ROUTED=$(abspath $(ECO1_STAGE)/11_eco1.spef) \
    SIGNOFF_DIR=$(abspath $(ECO1_SIGNOFF)) USED_SPARES=$(abspath $(ECO1_USED)) \
    RENAMED_REGISTERS=$(abspath $(ECO1_RENAMED)) \
    SCAN_CHAINS_FILE=$(abspath handoff/1.1/scan_chains.txt)

comma := ,

signoff-eco1: eco1-compare fault-eco1-compare
	signoff run signoff/bfe_chip_eco1.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF)
	$(MAKE) --no-print-directory own-checks-eco1

own-checks-eco1: $(ECO1_STAGE)/final.def
	$(ECO1_CHECKS) own-checks

# ------------------------------------------------------------------------------
# Hand-off views of release 1.1, beside those of 1.0
# ------------------------------------------------------------------------------
ECO1_RUN ?= $(notdir $(BUILD))-eco1

handoff-eco1: $(ECO1_STAGE)/final.def
	@$(MAKE) --no-print-directory handoff HANDOFF_ODB=$(ECO1_STAGE)/11_eco1.odb HANDOFF_DEF=$(ECO1_STAGE)/final.def \
	    HANDOFF_NETLIST=$(ECO1_STAGE)/11_eco1.v HANDOFF_SPEF=$(ECO1_STAGE)/11_eco1.spef \
	    HANDOFF_GDS=$(ECO1_FLOW)/$(DESIGN_TOP).gds HANDOFF_DIR=$(ECO1_FLOW)/handoff HANDOFF_KEPT=handoff/1.1 \
	    NETLIST_ROUTED=$(ECO1_STAGE)/11_eco1.v DEF_ROUTED=$(ECO1_STAGE)/11_eco1.def SIGNOFF_DIR=$(ECO1_SIGNOFF) \
	    HANDOFF_USED_SPARES=$(ECO1_USED) HANDOFF_RUN=$(ECO1_RUN)

# ------------------------------------------------------------------------------
# Worst paths through the new logic, on the sign-off's extraction
# ------------------------------------------------------------------------------
eco1-paths: $(ECO1_STAGE)/11_eco1.odb
	@test -f $(ECO1_SIGNOFF)/parasitics/slow_1p08V_125C.spef || { echo "eco1-paths: no sign-off parasitics in $(ECO1_SIGNOFF)"; exit 1; }
	@STAGE_DIR=$(ECO1_STAGE) ECO1_SPEF_DIR=$(ECO1_SIGNOFF)/parasitics ECO1_PATHS=$(ECO1_REPORTS)/eco1_paths.rpt \
	    $(call run_pnr,flow/eco1_paths.tcl,$(ECO1_FLOW)/logs/eco1_paths.log) \
	    || { tail -20 $(ECO1_FLOW)/logs/eco1_paths.log; exit 1; }
	@grep "^eco1 paths:" $(ECO1_FLOW)/logs/eco1_paths.log
