# ==============================================================================
# clock_check.mk : clock tree check of a routed database by corner
# ==============================================================================

CLOCK_CHECK_DB       ?= $(STAGE_DIR)/10_eco.odb
CLOCK_CHECK_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
CLOCK_CHECK_DIR      ?= $(BUILD)/checks/clock
CLOCK_FAULT_DIR       = $(CLOCK_CHECK_DIR)/faults
CLOCK_CORNERS        := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LATE_LEAF_CELLS      := 4
CLOCK_TARGETS        :=

.PHONY: check-clock-tree fault-clock-tree

# ------------------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------------------
# The sign-off times the standard cells with the stock flow's Liberty, not the
# kit's, at every corner, and the pads and memories with the kit's.
CLOCK_CELL_LIB             := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CLOCK_LIBS_slow_1p08V_125C := $(CLOCK_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                              $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach m,$(MACRO_CELLS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
CLOCK_LIBS_typ_1p20V_25C   := $(CLOCK_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
                              $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                              $(foreach m,$(MACRO_CELLS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
CLOCK_LIBS_fast_1p32V_m40C := $(CLOCK_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                              $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach m,$(MACRO_CELLS),$(KIT_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# Each corner has a session of its own, because clock latencies mix when
# several corners share one. A session that fails leaves no output, which the
# judgement then reports.
# $(call clock_session,DATABASE,CORNER,FOLDER)
clock_session  = start=$$(date +%s); rm -f $(3)/$(2).txt; \
    CLOCK_CHECK_DB=$(1) CLOCK_CHECK_CORNER=$(2) CLOCK_CHECK_LIBS="$(CLOCK_LIBS_$(2))" \
    CLOCK_CHECK_SPEF=$(CLOCK_CHECK_SPEF_DIR)/$(2).spef CLOCK_CHECK_OUT=$(3)/$(2).txt \
    $(call run_pnr,flow/clock_check.tcl,$(3)/$(2).log) || { tail -5 $(3)/$(2).log; rm -f $(3)/$(2).txt; }; \
    echo "clock check $(2) $$(( $$(date +%s) - start )) s"
# $(call clock_sessions,DATABASE,FOLDER)
clock_sessions = $(foreach corner,$(CLOCK_CORNERS),$(call clock_session,$(1),$(corner),$(2));)
# $(call clock_judge,FOLDER)
clock_judge    = python3 scripts/clock_check.py $(foreach corner,$(CLOCK_CORNERS),$(1)/$(corner).txt) $(CLOCK_TARGETS)
unexport clock_session clock_sessions clock_judge

check-clock-tree fault-clock-tree: THREADS := 4

check-clock-tree:
	@mkdir -p $(CLOCK_CHECK_DIR)
	@$(call clock_sessions,$(CLOCK_CHECK_DB),$(CLOCK_CHECK_DIR))
	@$(call clock_judge,$(CLOCK_CHECK_DIR)) > $(CLOCK_CHECK_DIR)/clock_tree.txt 2>&1; \
	status=$$?; cat $(CLOCK_CHECK_DIR)/clock_tree.txt; exit $$status

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------
# A copy with delay cells ahead of one register's clock pin must fail on skew
# at the slow and the fast corner, with that register as the latest. Its new
# nets have no extraction, so the parasitics also fail on the copy.
fault-clock-tree:
	@mkdir -p $(CLOCK_FAULT_DIR)
	@CLOCK_CHECK_DB=$(CLOCK_CHECK_DB) CLOCK_CHECK_LIBS="$(CLOCK_LIBS_slow_1p08V_125C)" \
	    LATE_LEAF_CELLS=$(LATE_LEAF_CELLS) LATE_LEAF_DB=$(CLOCK_FAULT_DIR)/late_leaf.odb \
	    $(call run_pnr,tests/faults/late_leaf.tcl,$(CLOCK_FAULT_DIR)/late_leaf.log) \
	    || { tail -20 $(CLOCK_FAULT_DIR)/late_leaf.log; exit 1; }
	@grep "^late_leaf:" $(CLOCK_FAULT_DIR)/late_leaf.log
	@$(call clock_sessions,$(CLOCK_FAULT_DIR)/late_leaf.odb,$(CLOCK_FAULT_DIR))
	@rm -f $(CLOCK_FAULT_DIR)/late_leaf.odb
	$(call must_fail,late_leaf,$(call clock_judge,$(CLOCK_FAULT_DIR)),$(CLOCK_FAULT_DIR)/clock_tree.txt,$(strip \
	    )^skew +slow_[^ ]+ .*FAIL$$,the clock tree check)
	@pin=$$(sed -n 's/^late_leaf: .* ahead of //p' $(CLOCK_FAULT_DIR)/late_leaf.log); \
	ends=$$(grep -E '^skew .*FAIL$$' $(CLOCK_FAULT_DIR)/clock_tree.txt | grep -c -F " to $$pin "); \
	if [ -n "$$pin" ] && [ "$$ends" -eq 2 ]; then \
	    echo "fault late_leaf: $$pin is the latest register at the slow and the fast corner"; \
	else \
	    echo "fault late_leaf: the failed skew does not end at '$$pin' at both corners"; \
	    grep "^skew " $(CLOCK_FAULT_DIR)/clock_tree.txt; exit 1; \
	fi
