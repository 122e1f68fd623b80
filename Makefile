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
.PHONY: vectors cases ci ci-model ci-vectors ci-signoff ci-early ci-floorplan ci-fault ci-faults ci-signoff-eco1 ci-early-eco1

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
	@$(call CI_RECORD,faults,$(MAKE) --no-print-directory ci-faults)
	@$(call CI_RECORD,signoff_eco1,$(MAKE) --no-print-directory ci-signoff-eco1)
	@$(call CI_RECORD,early_eco1,$(MAKE) --no-print-directory ci-early-eco1)
	@$(call CI_RECORD,early_lp,$(MAKE) --no-print-directory ci-early-lp)
	@$(call CI_RECORD,floorplan_lp,$(MAKE) --no-print-directory ci-floorplan-lp)
	@$(call CI_RECORD,vectors_ext10,$(MAKE) --no-print-directory ci-vectors-ext10)
	@$(call CI_RECORD,signoff_ext10,$(MAKE) --no-print-directory ci-signoff-ext10)
	@$(call CI_RECORD,early_ext10,$(MAKE) --no-print-directory ci-early-ext10)
	@$(call CI_RECORD,floorplan_ext10,$(MAKE) --no-print-directory ci-floorplan-ext10)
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

# The sign-off's planted faults, each in a copy of the project: the cell in the
# keep-out and the multiply-add that loses its mask of shifted-out addend bits.
ci-faults: $(STAGE_DIR)/5_place.odb
	signoff run signoff/bfe_chip.toml --only faults --out $(CI_DIR)/faults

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

.PHONY: own-checks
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
include flow/ext10.mk

# ------------------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------------------
# Each level is a make of its own, so that a level that fails, or has no
# target yet, is recorded and the next one still runs. The levels run one after
# another, because the later ones build on release 1.0's folder and every make
# rewrites its content stamps.
SIGNOFF_LEVELS    ?= 1.0 eco1 lp ext10
SIGNOFF_LEVEL_DIR ?= build/signoff_levels
RELEASE_1.0       := 1.0
RELEASE_eco1      := 1.1
RELEASE_lp        := 2.0
RELEASE_ext10     := 3.0

# $(call signoff_level,LEVEL)
signoff_level = echo "signoff-$(1): release $(RELEASE_$(1)), log in $(SIGNOFF_LEVEL_DIR)/$(1).log"; \
    start=$$(date +%s); \
    { $(MAKE) --no-print-directory signoff-$(1); echo $$? > $(SIGNOFF_LEVEL_DIR)/$(1).status; } 2>&1 \
        | tee $(SIGNOFF_LEVEL_DIR)/$(1).log; \
    echo "signoff-$(1): exit $$(cat $(SIGNOFF_LEVEL_DIR)/$(1).status) after $$(( ($$(date +%s) - start) / 60 )) min"

# The verdict is the last line of the level's sign-off. The own checks that
# failed are the targets that make reports failed after that line, less the
# targets that only call them. A level passes only with exit 0 and a verdict
# other than FAIL or ERROR.
# $(call failed_targets,LOG,START)
failed_targets = sed -n '/$(2)/,$$p' $(1) 2>/dev/null \
    | sed -n 's/^make.*: \*\*\* \[\(.*: \)*\([^]]*\)\] Error [0-9]*$$/\2/p' \
    | grep -v -E '^(own-checks|signoff)' | sort -u | paste -s -d ' ' -
# $(call level_summary,LEVEL)
level_summary = log=$(SIGNOFF_LEVEL_DIR)/$(1).log; result=FAIL; own="not run"; \
    status=$$(cat $(SIGNOFF_LEVEL_DIR)/$(1).status 2>/dev/null || echo none); \
    verdict=$$(grep -E '^SIGNOFF [A-Z]+[ :]' $$log 2>/dev/null | tail -1); \
    if [ ! -f $$log ]; then verdict="none, the level did not run"; \
    elif grep -q -E "(No rule to make target|Nothing to be done for) .signoff-$(1)." $$log; then \
        verdict="none, make has no recipe for signoff-$(1)"; \
    elif [ -z "$$verdict" ]; then \
        stops=$$($(call failed_targets,$$log,^)); \
        verdict="none, the level stopped before its sign-off$${stops:+ at $$stops} (exit $$status)"; \
    elif echo "$$verdict" | grep -q -E '^SIGNOFF (FAIL|ERROR)[ :]'; then :; \
    elif [ "$$status" = 0 ]; then own=pass; result=pass; \
    else \
        misses=$$($(call failed_targets,$$log,^SIGNOFF [A-Z]*[ :])); \
        own="fail: $${misses:-none named, see the log} (exit $$status)"; \
    fi; \
    printf '%-36s %s\n' "release $(RELEASE_$(1)), signoff-$(1)" $$result; \
    printf '    %-12s %s\n' sign-off "$$verdict" "own checks" "$$own"; \
    test $$result = pass

unexport signoff_level failed_targets level_summary

.PHONY: signoff signoff-1.0 signoff-summary

# The + on these recipes runs them under make -n as well, so that a dry run
# goes down into every level and shows the table of its own logs.
signoff:
	+@mkdir -p $(SIGNOFF_LEVEL_DIR); \
	$(foreach level,$(SIGNOFF_LEVELS),rm -f $(SIGNOFF_LEVEL_DIR)/$(level).log $(SIGNOFF_LEVEL_DIR)/$(level).status;) \
	$(foreach level,$(SIGNOFF_LEVELS),$(call signoff_level,$(level));)
	@$(MAKE) --no-print-directory signoff-summary

# Prints the table again from the logs of the last run.
signoff-summary:
	+@mkdir -p $(SIGNOFF_LEVEL_DIR); failed=; \
	{ echo "Sign-off by level, logs in $(SIGNOFF_LEVEL_DIR)"; \
	  $(foreach level,$(SIGNOFF_LEVELS),{ $(call level_summary,$(level)); } || failed="$$failed $(level)";) \
	  if [ -n "$$failed" ]; then echo "signoff: $$(echo $$failed | wc -w) of $(words $(SIGNOFF_LEVELS)) levels failed ($${failed# })"; \
	  else echo "signoff: all $(words $(SIGNOFF_LEVELS)) levels passed"; fi; \
	} > $(SIGNOFF_LEVEL_DIR)/summary.txt; \
	cat $(SIGNOFF_LEVEL_DIR)/summary.txt; test -z "$$failed"

# Release 1.0: the whole sign-off on the merged GDS, then the project's own
# checks of the routed design, each of which must also fail on its bad input.
signoff-1.0: gds
	signoff run signoff/bfe_chip.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory own-checks

# Every check runs, and the target fails if any of them did.
own-checks:
	$(MAKE) -k --no-print-directory check-layout fault-layout fault-supply-points io-rail-drop \
	    fault-io-rail-drop check-scan-shift \
	    fault-scan-shift check-scan-chains check-scan-capture fault-scan-capture check-scan-timed \
	    check-reset-x fault-reset-x check-bist-gate fault-bist-gate
