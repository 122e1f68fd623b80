# ==============================================================================
# reports.mk : reports on the stages of a finished run
# ==============================================================================

# ------------------------------------------------------------------------------
# Cells added after synthesis
# ------------------------------------------------------------------------------
# RUN_BUILD is the build folder of the run that is read (build/r7, say), and
# ADDED_DIR the folder that takes the tables. The hold margins by mode must be
# those the run was built with, which can differ from the settings at hand.
RUN_BUILD        ?= $(BUILD)
RUN_HOLD_MARGINS ?= func $(HOLD_MARGIN) bist $(HOLD_MARGIN) scan $(SCAN_HOLD_MARGIN)
ADDED_DIR        ?= $(RUN_BUILD)/reports/added_cells
ADDED_STAGES     := 1_floorplan 2_macros 3_scan 4_pdn 5_place 6_spares 7_cts 8_fill 9_route 10_eco

.PHONY: added-cells

added-cells: $(ADDED_DIR)/added_cells.rpt

# The margins are kept in a file that changes only with them, so that a run
# read again with other margins is tabulated again.
$(ADDED_DIR)/margins: FORCE
	@mkdir -p $(ADDED_DIR)
	@echo "$(RUN_HOLD_MARGINS)" | cmp -s - $@ || echo "$(RUN_HOLD_MARGINS)" > $@

# The report stays within 2 threads and 10 minutes.
$(ADDED_DIR)/added_cells.rpt: THREADS := 2
$(ADDED_DIR)/added_cells.rpt: $(RUN_BUILD)/pnr/10_eco.odb $(ADDED_DIR)/margins flow/added_cells.tcl flow/stages.tcl \
                              flow/scan_timing.tcl
	@mkdir -p $(ADDED_DIR)
	@start=$$(date +%s); \
	STAGE_DIR=$(RUN_BUILD)/pnr RUN_BUILD=$(RUN_BUILD) ADDED_DIR=$(ADDED_DIR) \
	    timeout 600 $(call run_pnr,flow/added_cells.tcl,$(ADDED_DIR)/added_cells.log) \
	    || { tail -20 $(ADDED_DIR)/added_cells.log; rm -f $@; exit 1; }; \
	echo "added cells of $(RUN_BUILD) $$(( $$(date +%s) - start )) s"
	@test -s $@

# The report must stop on a cell of no known kind, and on a buffer of another
# repair among the design repair's numbers. Each case reads a copy of the run
# with one cell more in one DEF: a name that no step gives in the final stage,
# and a setup repair buffer at the placement's lowest design repair number.
ADDED_FAULT_COPY = rm -rf $(1) && mkdir -p $(1)/pnr && \
	for file in $(RUN_BUILD)/pnr/*; do ln -s $$(realpath $$file) $(1)/pnr/; done && \
	ln -s $$(realpath $(RUN_BUILD)/synth) $$(realpath $(RUN_BUILD)/logs) $(1)/ && \
	rm $(1)/pnr/$(2).def && \
	sed "/^COMPONENTS /a\    - $(3) sg13g2_buf_1 + PLACED ( 0 0 ) N ;" $(RUN_BUILD)/pnr/$(2).def > $(1)/pnr/$(2).def

.PHONY: added-cells-fault
added-cells-fault: THREADS := 2
added-cells-fault: $(RUN_BUILD)/pnr/10_eco.odb
	@folder=$(ADDED_DIR)/fault; \
	$(call ADDED_FAULT_COPY,$$folder,10_eco,eco_patch_1) && \
	! STAGE_DIR=$$folder/pnr RUN_BUILD=$$folder ADDED_DIR=$$folder \
	    timeout 600 $(call run_pnr,flow/added_cells.tcl,$$folder/added_cells.log) && \
	grep -q "no known kind for 1 cells, such as eco_patch_1" $$folder/added_cells.log && \
	echo "added-cells-fault: the cell of no known kind stops the report"
	@folder=$(ADDED_DIR)/fault_number; \
	number=$$(grep -o '^ *- \(fanout\|load_slew\|max_cap\|wire\)[0-9]* ' $(RUN_BUILD)/pnr/5_place.def \
	          | grep -o '[0-9]*' | sort -n | head -1); \
	test -n "$$number" && \
	$(call ADDED_FAULT_COPY,$$folder,5_place,rebuffer$$number) && \
	! STAGE_DIR=$$folder/pnr RUN_BUILD=$$folder ADDED_DIR=$$folder \
	    timeout 600 $(call run_pnr,flow/added_cells.tcl,$$folder/added_cells.log) && \
	grep -q "rebuffer$$number lies among the design repair's numbers" $$folder/added_cells.log && \
	echo "added-cells-fault: rebuffer$$number among the design repair's numbers stops the report"
