# ==============================================================================
# Makefile : bfe_chip implementation flow
# ==============================================================================

include flow/settings.mk
include tools/tools.mk

DESIGN_JSON ?= design.json
FUNC_SDC    ?= constraints/func.sdc
BUILD       := build/flow

json_field  = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))[sys.argv[2]]; \
              print(" ".join(v) if isinstance(v, list) else v)' $(DESIGN_JSON) $(1))
ifneq ($(wildcard $(DESIGN_JSON)),)
DESIGN_TOP  := $(call json_field,top)
RTL_FILES   := $(call json_field,files)
endif

SYNTH_DIR   := $(BUILD)/synth
STAGE_DIR   := $(BUILD)/pnr
LOG_DIR     := $(BUILD)/logs
REPORT_DIR  := $(BUILD)/reports
NETLIST     := $(SYNTH_DIR)/$(DESIGN_TOP).v
SDC_FILES   := $(wildcard constraints/*.sdc)

.EXPORT_ALL_VARIABLES:
unexport json_field stamp_on_hash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place image ci-flow equiv clean-flow FORCE

all: place

# ------------------------------------------------------------------------------
# Stamps on content
# ------------------------------------------------------------------------------
# A stage reruns when the sums of its inputs change, not when their dates do.
# The sum file is rewritten only when its text changes, so make sees a new date
# on it exactly then.
define stamp_on_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

build/.present:
	@test -L build -o -d build || { echo "build/ must link to a folder under /var/cache"; exit 1; }
	@test -d build/ || mkdir -p "$$(readlink build)"
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(SYNTH_DIR)/done

$(BUILD)/synth.sum: $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/settings.mk \
                    $(FLOW_SETTINGS) build/.present FORCE
	$(stamp_on_hash)

$(SYNTH_DIR)/done: $(BUILD)/synth.sum
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	@start=$$(date +%s); \
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) $(call run_synth,$(LOG_DIR)/synth.log) \
	    || { tail -20 $(LOG_DIR)/synth.log; exit 1; }; \
	echo "synthesis of $(DESIGN_TOP) $$(( $$(date +%s) - start )) s"
	@grep -h "^cells\|^area\|^worst" $(SYNTH_DIR)/results.rpt
	@touch $@

# ------------------------------------------------------------------------------
# Floorplan: outline and pads, macros, scan flops, power grid
# ------------------------------------------------------------------------------
floorplan: $(STAGE_DIR)/4_pdn.odb

PNR_COMMON := flow/common.tcl flow/settings.mk tools/tools.mk $(SDC_FILES) $(FLOW_SETTINGS)

$(NETLIST): $(SYNTH_DIR)/done ;

$(BUILD)/1_floorplan.sum: $(NETLIST) $(SDC_FILES) flow/floorplan.tcl flow/bondpad_70x70.lef $(PNR_COMMON) FORCE
	$(stamp_on_hash)

$(BUILD)/2_macros.sum: $(STAGE_DIR)/1_floorplan.odb flow/macros.tcl $(PNR_COMMON) FORCE
	$(stamp_on_hash)

$(BUILD)/3_scan.sum: $(STAGE_DIR)/2_macros.odb flow/scan.tcl $(PNR_COMMON) FORCE
	$(stamp_on_hash)

$(BUILD)/4_pdn.sum: $(STAGE_DIR)/3_scan.odb flow/pdn.tcl $(PNR_COMMON) FORCE
	$(stamp_on_hash)

$(BUILD)/5_place.sum: $(STAGE_DIR)/4_pdn.odb flow/place.tcl flow/stitch.tcl $(PNR_COMMON) FORCE
	$(stamp_on_hash)

# Each stage reads the checkpoint of the one before it from STAGE_DIR.
$(STAGE_DIR)/%.odb: $(BUILD)/%.sum
	@mkdir -p $(STAGE_DIR) $(LOG_DIR)
	@start=$$(date +%s); \
	NETLIST=$(NETLIST) $(call run_pnr,flow/$(word 2,$(subst _, ,$*)).tcl,$(LOG_DIR)/$*.log) \
	    || { tail -20 $(LOG_DIR)/$*.log; rm -f $@; exit 1; }; \
	echo "stage $* $$(( $$(date +%s) - start )) s"
	@test -f $@

# ------------------------------------------------------------------------------
# Placement and its picture
# ------------------------------------------------------------------------------
place: $(STAGE_DIR)/5_place.odb image

image: $(BUILD)/place.png

$(BUILD)/place.png: $(STAGE_DIR)/5_place.odb flow/image.tcl
	@IMAGE_DEF=$(STAGE_DIR)/5_place.def IMAGE_FILE=$@ $(call run_image,flow/image.tcl,$(LOG_DIR)/image.log) \
	    || { tail -20 $(LOG_DIR)/image.log; exit 1; }
	@test -f $@

# ------------------------------------------------------------------------------
# Continuous integration: synthesis through global placement, then checks
# ------------------------------------------------------------------------------
ci-flow: $(STAGE_DIR)/5_place.odb flow/checks.tcl
	@$(call run_pnr,flow/checks.tcl,$(LOG_DIR)/checks.log) || { grep "^checks:" $(LOG_DIR)/checks.log; exit 1; }
	@if grep -E -n "$(SDC_MISS_PATTERN)" $(LOG_DIR)/synth.log $(LOG_DIR)/[1-5]_*.log $(LOG_DIR)/checks.log; then \
	    echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@grep "^checks:" $(LOG_DIR)/checks.log

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL, scan held off
# ------------------------------------------------------------------------------
# The check refuses paths through links, so it runs in the real build folder.
equiv: $(STAGE_DIR)/5_place.odb
	@folder=$$(readlink -f $(BUILD))/equiv; \
	rm -rf $$folder && mkdir -p $$folder/in && \
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/reference.findings \
	    $(STAGE_DIR)/5_place.v $$folder/in/ && \
	cp -r $(SYNTH_DIR)/hints $$folder/in/ && \
	$(call run_equiv,$$folder,$(abspath $(LOG_DIR))/equiv.log) \
	    || { tail -30 $(LOG_DIR)/equiv.log; exit 1; }
	@tail -1 $(LOG_DIR)/equiv.log

clean-flow:
	rm -rf $(BUILD)

FORCE:

# ------------------------------------------------------------------------------
# Vectors of the testbench from the reference model
# ------------------------------------------------------------------------------
.PHONY: vectors cases ci ci-model ci-vectors ci-signoff ci-early ci-floorplan ci-fault ci-signoff-eco1 ci-early-eco1

cases:
	python3 tests/cases/make_cases.py

vectors:
	python3 tb/gen_vectors.py

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Each step records PASS or FAIL in build/ci/results; the last line counts them.
CI_DIR     := build/ci
CI_RECORD   = echo "$(1) $$( $(2) > $(CI_DIR)/$(1).log 2>&1 && echo PASS || echo FAIL)" >> $(CI_DIR)/results; \
              tail -1 $(CI_DIR)/results

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && : > $(CI_DIR)/results
	@$(call CI_RECORD,model,$(MAKE) --no-print-directory ci-model)
	@$(call CI_RECORD,vectors,$(MAKE) --no-print-directory ci-vectors)
	@$(call CI_RECORD,proofs,$(MAKE) --no-print-directory proofs)
	@$(call CI_RECORD,signoff,$(MAKE) --no-print-directory ci-signoff)
	@$(call CI_RECORD,flow,$(MAKE) --no-print-directory ci-flow)
	@$(call CI_RECORD,equivalence,$(MAKE) --no-print-directory equiv)
	@$(call CI_RECORD,early,$(MAKE) --no-print-directory ci-early)
	@$(call CI_RECORD,floorplan,$(MAKE) --no-print-directory ci-floorplan)
	@$(call CI_RECORD,floorplan_fault,$(MAKE) --no-print-directory ci-fault)
	@$(call CI_RECORD,signoff_eco1,$(MAKE) --no-print-directory ci-signoff-eco1)
	@$(call CI_RECORD,early_eco1,$(MAKE) --no-print-directory ci-early-eco1)
	@$(call CI_RECORD,early_lp,$(MAKE) --no-print-directory ci-early-lp)
	@$(call CI_RECORD,floorplan_lp,$(MAKE) --no-print-directory ci-floorplan-lp)
	@passed=$$(grep -c " PASS$$" $(CI_DIR)/results); failed=$$(grep -c " FAIL$$" $(CI_DIR)/results); \
	grep " FAIL$$" $(CI_DIR)/results | while read name verdict; do echo "--- $$name"; tail -15 $(CI_DIR)/$$name.log; done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-model:
	python3 tests/cases/make_cases.py
	python3 model/feature.py
	python3 -m model.selftest

# The committed vectors must be those that the committed model gives.
ci-vectors:
	python3 tests/cases/make_cases.py
	git diff --exit-code tests/cases
	python3 tb/gen_vectors.py --out $(CI_DIR)/vectors
	diff -r tb/vectors $(CI_DIR)/vectors

ci-signoff:
	signoff run signoff/bfe_chip.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff

ci-early: $(STAGE_DIR)/5_place.odb
	signoff run signoff/bfe_chip.toml --early $(STAGE_DIR)/5_place.def --out $(CI_DIR)/early

# Engineering change 1: the patched bench on the patched RTL, and the early
# check on the change's routed DEF, which takes the release's flow to its end.
ci-signoff-eco1: eco1-tree
	signoff run signoff/bfe_chip_eco1.toml --only lock,design,bench --out $(CI_DIR)/signoff_eco1

ci-early-eco1: eco1
	signoff run signoff/bfe_chip_eco1.toml --early $(ECO1_STAGE)/final.def --out $(CI_DIR)/early_eco1

ci-floorplan: $(STAGE_DIR)/5_place.odb
	python3 scripts/check_floorplan.py $(STAGE_DIR)/5_place.def

# The floorplan check must fail on a placed design with a cell in the keep-out.
ci-fault: $(STAGE_DIR)/5_place.odb
	cp $(STAGE_DIR)/5_place.def $(CI_DIR)/keepout_fault.def
	python3 tests/faults/cell_in_keepout.py $(CI_DIR)/keepout_fault.def
	! python3 scripts/check_floorplan.py $(CI_DIR)/keepout_fault.def > $(CI_DIR)/keepout_fault.log 2>&1
	grep -q "lies in it" $(CI_DIR)/keepout_fault.log

# ------------------------------------------------------------------------------
# Pictures for the README and the specification (needs ImageMagick's convert)
# ------------------------------------------------------------------------------
.PHONY: doc-image
doc-image: $(BUILD)/place.png $(BUILD)/route.png $(STAGE_DIR)/5_place.odb scripts/unit_picture.py
	@mkdir -p doc/images
	convert $(BUILD)/place.png -resize 640x640 -colors 64 doc/images/placed.png
	convert $(BUILD)/route.png -resize 640x640 -colors 64 doc/images/routed.png
	$(PYTHON_EXE) scripts/unit_picture.py $(STAGE_DIR)/5_place.def $(BUILD)/units.png --lef $(CELL_LEFS) \
	    > $(BUILD)/units.log
	convert $(BUILD)/units.png -resize 640x640 -colors 64 doc/images/units.png

# ------------------------------------------------------------------------------
# Back end and sign-off
# ------------------------------------------------------------------------------
include flow/backend.mk
include flow/reports.mk

# A level laid out with settings of its own names their file in FLOW_SETTINGS,
# which is read after every default. Releases 1.0 and 1.1 have none.
ifneq ($(FLOW_SETTINGS),)
include $(FLOW_SETTINGS)
endif

.PHONY: signoff own-checks
SIGNOFF_DIR := build/signoff_run
SIGNOFF_JOBS ?= 12
# A working run writes its figures to the record (runs/signoff.csv). A release
# run is given SIGNOFF_FLAGS=--release: the release bars then apply, nothing
# may be open, and its figures are compared with the committed record.
SIGNOFF_FLAGS ?= --record

include scripts/sim_checks.mk
include scripts/layout_checks.mk
include flow/clock_check.mk
include tests/proofs/proofs.mk
include flow/handoff.mk
include flow/eco1.mk
include flow/lp.mk

# The whole sign-off on the merged GDS, then the project's own checks of the
# routed design, each of which must also fail on its bad input. Engineering
# change 1 follows on the release's database, and the low-power level on its
# own layout, each with its own sign-off and checks.
signoff: gds
	signoff run signoff/bfe_chip.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory signoff-eco1
	$(MAKE) --no-print-directory signoff-lp

# Every check runs, and the target fails if any of them did.
own-checks:
	$(MAKE) -k --no-print-directory check-layout fault-layout fault-supply-points io-rail-drop \
	    fault-io-rail-drop check-scan-shift \
	    fault-scan-shift check-scan-chains check-scan-capture fault-scan-capture check-scan-timed \
	    check-reset-x fault-reset-x check-bist-gate fault-bist-gate
