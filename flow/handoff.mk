# ==============================================================================
# handoff.mk : views of the signed-off chip for the tape-out team
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# The flow's final files, which make builds first. A finished run elsewhere is
# handed off by naming its files; nothing outside HANDOFF_DIR is written then.
HANDOFF_ODB     ?= $(STAGE_DIR)/10_eco.odb
HANDOFF_DEF     ?= $(FINAL_DEF)
HANDOFF_NETLIST ?= $(STAGE_DIR)/10_eco.v
HANDOFF_SPEF    ?= $(STAGE_DIR)/10_eco.spef
HANDOFF_GDS     ?= $(CHIP_GDS)
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_RUN     ?= $(notdir $(BUILD))
ifeq ($(origin HANDOFF_COMMIT),undefined)
HANDOFF_COMMIT  := $(shell git rev-parse --short HEAD 2>/dev/null)
endif
HANDOFF_KEPT    ?= handoff
HANDOFF_MISSING ?=

$(STAGE_DIR)/10_eco.v $(STAGE_DIR)/10_eco.spef: $(STAGE_DIR)/10_eco.odb ;

# ------------------------------------------------------------------------------
# Corners and modes
# ------------------------------------------------------------------------------
# The sign-off's corners. The extraction is nominal, and each corner scales its
# capacitance as the flow's stages do; resistance stays nominal.
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func scan bist
LIB_TYP         := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                   $(foreach m,$(MACRO_CELLS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
KIT_LAYERS      := $(KIT_KLAYOUT)/tech/sg13g2.lyp
PAD_LIBERTY     := $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

corner_libs  = $(if $(filter slow_%,$(1)),$(LIB_SLOW),$(if $(filter fast_%,$(1)),$(LIB_FAST),$(LIB_TYP)))
corner_scale = $(if $(filter slow_%,$(1)),$(RC_SCALE_SLOW),$(if $(filter fast_%,$(1)),$(RC_SCALE_FAST),1))
unexport corner_libs corner_scale

# ------------------------------------------------------------------------------
# Views by target
# ------------------------------------------------------------------------------
HANDOFF_GROUPS      := layout parasitics constraints models pinout chains spares power timing keepout
handoff_layout      := $(DESIGN_TOP).gds $(DESIGN_TOP).def $(DESIGN_TOP).v $(DESIGN_TOP)_pg.v $(DESIGN_TOP).lef
handoff_parasitics  := $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_TOP)_$(corner).spef)
handoff_constraints := $(foreach mode,$(HANDOFF_MODES),$(DESIGN_TOP)_$(mode).sdc)
handoff_models      := $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_TOP)_$(corner).lib)
handoff_pinout      := pinout.txt
handoff_chains      := scan_chains.txt
handoff_spares      := spares.csv
handoff_power       := power.txt ir_map.png
handoff_timing      := timing_summary.txt
handoff_keepout     := keepout.txt
target_chains       := scan-chains
HANDOFF_SMALL       := pinout.txt scan_chains.txt spares.csv power.txt timing_summary.txt keepout.txt

in_handoff    = $(addprefix $(HANDOFF_DIR)/,$(1))
view_target   = $(or $(target_$(1)),handoff-$(1))
HANDOFF_VIEWS = $(foreach group,$(HANDOFF_GROUPS),$(handoff_$(group)))
unexport in_handoff view_target HANDOFF_VIEWS

.PHONY: handoff handoff-manifest check-pinout fault-pinout \
        $(foreach group,$(filter-out chains,$(HANDOFF_GROUPS)),handoff-$(group))
$(foreach group,$(filter-out chains,$(HANDOFF_GROUPS)),$(eval handoff-$(group): $(call in_handoff,$(handoff_$(group)))))

HANDOFF_LOGS := $(HANDOFF_DIR)/logs

# The pinout is checked against the GDS, and the check is seen to fail on a
# moved bond pad, before the small views are copied into the repository.
handoff: $(HANDOFF_DIR)/manifest.txt check-pinout fault-pinout
	@mkdir -p $(HANDOFF_KEPT)
	@cd $(HANDOFF_DIR) && cp $(filter-out $(HANDOFF_MISSING),$(HANDOFF_SMALL)) manifest.txt $(abspath $(HANDOFF_KEPT))/
	@echo "handoff: views of run $(HANDOFF_RUN) in $(HANDOFF_DIR), text views in $(HANDOFF_KEPT)/"

handoff-manifest: $(HANDOFF_DIR)/manifest.txt

$(HANDOFF_DIR)/manifest.txt: $(call in_handoff,$(filter-out $(HANDOFF_MISSING),$(HANDOFF_VIEWS))) \
                             scripts/manifest.py
	@python3 scripts/manifest.py $(HANDOFF_DIR) --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) \
	    --committed $(HANDOFF_SMALL) --missing $(foreach group,$(HANDOFF_GROUPS),$(foreach file, \
	    $(filter $(HANDOFF_MISSING),$(handoff_$(group))),$(call view_target,$(group))=$(file))) \
	    -o $@ $(foreach group,$(HANDOFF_GROUPS),$(foreach file,$(filter-out $(HANDOFF_MISSING), \
	    $(handoff_$(group))),$(call view_target,$(group))=$(file)))

# ------------------------------------------------------------------------------
# Layout, netlist and parasitics
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).def: $(HANDOFF_DEF)
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(HANDOFF_SPEF) flow/backend.mk flow/handoff.mk
	@mkdir -p $(@D)
	@scale=$(call corner_scale,$*); \
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT '$$scale' PF/' $< > $@.part && \
	grep -q -m1 "^\*C_UNIT $$scale PF$$" $@.part || { echo "handoff: $< has no nominal C_UNIT line"; rm -f $@.part; exit 1; }
	@mv $@.part $@

# ------------------------------------------------------------------------------
# Constraints, netlist with supply pins, abstract, spare map
# ------------------------------------------------------------------------------
$(call in_handoff,$(handoff_constraints) $(DESIGN_TOP)_pg.v $(DESIGN_TOP).lef $(handoff_spares)) &: \
        $(HANDOFF_ODB) flow/handoff_views.tcl $(BACKEND_TCL)
	@mkdir -p $(HANDOFF_LOGS)
	@STAGE_DIR=$(patsubst %/,%,$(dir $(HANDOFF_ODB))) HANDOFF_STAGE=$(basename $(notdir $(HANDOFF_ODB))) \
	    $(call run_pnr,flow/handoff_views.tcl,$(HANDOFF_LOGS)/views.log) \
	    || { tail -20 $(HANDOFF_LOGS)/views.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_LOGS)/views.log
ifneq ($(HANDOFF_USED_SPARES),)
	@awk -F, -v OFS=, 'NR == FNR { used[$$1] = 1; next } /^#/ { print; next } !header { header = 1; \
	    print $$0, "in_use"; next } { print $$0, ($$3 in used ? "yes" : "no") }' \
	    $(HANDOFF_USED_SPARES) $(HANDOFF_DIR)/spares.csv \
	    > $(HANDOFF_DIR)/spares.csv.marked && mv $(HANDOFF_DIR)/spares.csv.marked $(HANDOFF_DIR)/spares.csv
	@echo "handoff: $$(grep -c ',yes$$' $(HANDOFF_DIR)/spares.csv) spare cells marked in use"
endif

# ------------------------------------------------------------------------------
# Timing models, one session each
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef \
                                    $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc flow/handoff_model.tcl flow/settings.mk
	@mkdir -p $(HANDOFF_LOGS)
	@HANDOFF_CORNER=$* HANDOFF_LIBS="$(call corner_libs,$*)" HANDOFF_CORNER_SPEF=$(HANDOFF_DIR)/$(DESIGN_TOP)_$*.spef \
	    $(call run_pnr,flow/handoff_model.tcl,$(HANDOFF_LOGS)/model_$*.log) \
	    || { tail -20 $(HANDOFF_LOGS)/model_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_LOGS)/model_$*.log

# ------------------------------------------------------------------------------
# Timing summary
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/timing_summary.txt: $(HANDOFF_ODB) $(call in_handoff,$(handoff_parasitics)) \
                                   flow/timing_summary.tcl $(BACKEND_TCL)
	@mkdir -p $(HANDOFF_LOGS)
	@$(call run_pnr,flow/timing_summary.tcl,$(HANDOFF_LOGS)/timing.log) \
	    || { tail -20 $(HANDOFF_LOGS)/timing.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_LOGS)/timing.log

# ------------------------------------------------------------------------------
# Pinout and its check against the GDS
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/pinout.txt: $(HANDOFF_DEF) scripts/pinout.py flow/bondpad_70x70.lef
	@mkdir -p $(@D)
	@python3 scripts/pinout.py $(HANDOFF_DEF) --lef $(CELL_LEFS) --liberty $(PAD_LIBERTY) \
	    --bondpad $(BONDPAD_CELL) --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) -o $@

CHECK_PINOUT = $(PYTHON_EXE) scripts/check_pinout.py --bondpad $(BONDPAD_CELL) --top $(DESIGN_TOP)

check-pinout: $(HANDOFF_DIR)/pinout.txt $(HANDOFF_GDS)
	@$(CHECK_PINOUT) $(HANDOFF_GDS) $(HANDOFF_DIR)/pinout.txt

# The check must fail on a copy of the GDS with one bond pad moved.
fault-pinout: $(HANDOFF_DIR)/pinout.txt $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)/faults
	@$(PYTHON_EXE) tests/faults/move_bondpad.py $(HANDOFF_GDS) $(HANDOFF_DIR)/faults/moved_bondpad.gds \
	    --bondpad $(BONDPAD_CELL) --top $(DESIGN_TOP)
	@$(CHECK_PINOUT) $(HANDOFF_DIR)/faults/moved_bondpad.gds $(HANDOFF_DIR)/pinout.txt \
	    > $(HANDOFF_DIR)/faults/pinout.log 2>&1; \
	status=$$?; rm -f $(HANDOFF_DIR)/faults/moved_bondpad.gds; \
	if [ $$status -eq 1 ] && grep -q ": no bond pad there$$" $(HANDOFF_DIR)/faults/pinout.log; then \
	    echo "fault-pinout: the pinout check failed as it must"; \
	else \
	    echo "fault-pinout: the pinout check did not fail on a moved bond pad (exit $$status)"; \
	    cat $(HANDOFF_DIR)/faults/pinout.log; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The chain description comes from the target scan-chains, which writes the
# file named by SCAN_CHAINS_OUT.
$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(wildcard scripts/scan_chains.py)
	@mkdir -p $(@D) && rm -f $@
	@$(MAKE) --no-print-directory scan-chains SCAN_CHAINS_OUT=$(abspath $@)
	@test -s $@ || { echo "handoff: scan-chains wrote no $@"; exit 1; }

ifeq ($(wildcard scripts/scan_chains.py),)
.PHONY: scan-chains
scan-chains:
	@echo "scan-chains: no chain description yet; scripts/scan_chains.py and its target are still missing"; exit 1
endif

# ------------------------------------------------------------------------------
# Power, keep-out
# ------------------------------------------------------------------------------
$(call in_handoff,$(handoff_power)) &: $(HANDOFF_DEF) $(wildcard $(SIGNOFF_DIR)/report.json) scripts/power_summary.py
	@mkdir -p $(HANDOFF_DIR)
	@python3 scripts/power_summary.py $(SIGNOFF_DIR) --def $(HANDOFF_DEF) --nets VDD VSS \
	    --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) \
	    -o $(HANDOFF_DIR)/power.txt --picture $(HANDOFF_DIR)/ir_map.png

$(HANDOFF_DIR)/keepout.txt: $(HANDOFF_DEF) $(HANDOFF_GDS) scripts/keepout.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/keepout.py $(HANDOFF_DEF) $(HANDOFF_GDS) --layers $(KIT_LAYERS) --top $(DESIGN_TOP) \
	    --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) -o $@
