# ==============================================================================
# sim_checks.mk : scan shift and reset simulations of the routed netlist
# ==============================================================================

NETLIST_ROUTED ?= $(BUILD)/pnr/10_eco.v
SIM_CHECK_DIR  ?= $(BUILD)/checks
PDK_ROOT       ?= /opt/pdk
CUT_CHAIN      ?= 3
UNRESET_PORT   ?= dsc_clk

.PHONY: check-scan-shift check-reset-x fault-scan-shift fault-reset-x

# ------------------------------------------------------------------------------
# Check steps: $(call ..._steps,NETLIST,FOLDER)
# ------------------------------------------------------------------------------
# The simulator's exit code is checked, and the last step also fails without a
# complete result file, so a missing simulator, an error or a time-out fails.
scan_shift_steps = python3 scripts/scan_shift.py prepare --netlist $(1) --out $(2) --pdk-root $(PDK_ROOT) \
    && { $(call run_sim,$(2),files.f,scan_shift_tb,sim.log) \
         || { echo "FAIL scan shift: simulator error, see $(2)/sim.log"; tail -5 $(2)/sim.log; exit 1; }; } \
    && python3 scripts/scan_shift.py check --out $(2)

reset_x_steps = python3 scripts/reset_x.py prepare --netlist $(1) --out $(2) --pdk-root $(PDK_ROOT) \
    && { $(call run_sim,$(2),files.f,reset_x_tb,sim.log) \
         || { echo "FAIL reset X: simulator error, see $(2)/sim.log"; tail -5 $(2)/sim.log; exit 1; }; } \
    && python3 scripts/reset_x.py check --out $(2)

# A fault target passes when its check fails on the bad netlist with the
# expected line: $(call expect_failure,TARGET,STEPS,FOLDER,PATTERN)
expect_failure = ( $(2) ) > $(3)/check.log 2>&1; status=$$?; cat $(3)/check.log; \
    if [ $$status -eq 0 ]; then echo "FAIL $(1): the check passed on the bad netlist"; exit 1; fi; \
    grep -Fq '$(4)' $(3)/check.log || { echo "FAIL $(1): no line holds '$(4)'"; exit 1; }; \
    echo "$(1): the check fails on the bad netlist as expected"

# ------------------------------------------------------------------------------
# Checks of the routed netlist
# ------------------------------------------------------------------------------
check-scan-shift:
	@test -f $(NETLIST_ROUTED) || { echo "FAIL scan shift: no netlist $(NETLIST_ROUTED)"; exit 1; }
	@mkdir -p $(SIM_CHECK_DIR)/scan_shift
	@start=$$(date +%s); \
	( $(call scan_shift_steps,$(NETLIST_ROUTED),$(SIM_CHECK_DIR)/scan_shift) ) > $(SIM_CHECK_DIR)/scan_shift.log 2>&1; \
	status=$$?; cat $(SIM_CHECK_DIR)/scan_shift.log; \
	echo "check-scan-shift $$(( $$(date +%s) - start )) s"; exit $$status

check-reset-x:
	@test -f $(NETLIST_ROUTED) || { echo "FAIL reset X: no netlist $(NETLIST_ROUTED)"; exit 1; }
	@mkdir -p $(SIM_CHECK_DIR)/reset_x
	@start=$$(date +%s); \
	( $(call reset_x_steps,$(NETLIST_ROUTED),$(SIM_CHECK_DIR)/reset_x) ) > $(SIM_CHECK_DIR)/reset_x.log 2>&1; \
	status=$$?; cat $(SIM_CHECK_DIR)/reset_x.log; \
	echo "check-reset-x $$(( $$(date +%s) - start )) s"; exit $$status

# ------------------------------------------------------------------------------
# Faults: each check must fail on a bad copy of the netlist
# ------------------------------------------------------------------------------
SCAN_FAULT_DIR  = $(SIM_CHECK_DIR)/fault_scan_shift
RESET_FAULT_DIR = $(SIM_CHECK_DIR)/fault_reset_x

fault-scan-shift:
	@mkdir -p $(SCAN_FAULT_DIR)
	@python3 tests/faults/cut_chain.py --netlist $(NETLIST_ROUTED) --chain $(CUT_CHAIN) \
	    --out $(SCAN_FAULT_DIR)/9_route.v
	@$(call expect_failure,fault-scan-shift,$(call scan_shift_steps,$(SCAN_FAULT_DIR)/9_route.v,$(SCAN_FAULT_DIR)), \
	    $(SCAN_FAULT_DIR),FAIL chain $(CUT_CHAIN): trace stops)

fault-reset-x:
	@mkdir -p $(RESET_FAULT_DIR)
	@python3 tests/faults/reset_fault.py --netlist $(NETLIST_ROUTED) --port $(UNRESET_PORT) \
	    --out $(RESET_FAULT_DIR)/9_route.v
	@$(call expect_failure,fault-reset-x,$(call reset_x_steps,$(RESET_FAULT_DIR)/9_route.v,$(RESET_FAULT_DIR)), \
	    $(RESET_FAULT_DIR),FAIL $(UNRESET_PORT): X or Z after reset)
