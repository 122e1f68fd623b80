# ==============================================================================
# sim_checks.mk : scan, reset and BIST simulations of the routed netlist
# ==============================================================================

NETLIST_ROUTED ?= $(BUILD)/pnr/10_eco.v
DEF_ROUTED     ?= $(BUILD)/pnr/10_eco.def
DB_ROUTED      ?= $(BUILD)/pnr/10_eco.odb
SPEF_ROUTED    ?= $(BUILD)/pnr/10_eco.spef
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

# ==============================================================================
# Test views: chain description, capture, timed shift and capture, BIST
# ==============================================================================
HANDOFF_DIR      ?= $(BUILD)/handoff
SCAN_CHAINS_FILE ?= handoff/scan_chains.txt
REGISTER_RECORD  ?= $(BUILD)/synth/registers.tsv
SDF_DIR          ?= $(BUILD)/sdf
CAPTURE_PATTERNS ?= 8
TIMED_PATTERNS   ?= 2
BIST_FAULT_MACRO ?= 3
BIST_FAULT_BIT   ?= 5

.PHONY: scan-chains check-scan-chains check-scan-capture fault-scan-capture sdf check-scan-timed \
        check-bist-gate fault-bist-gate

# ------------------------------------------------------------------------------
# Chain description
# ------------------------------------------------------------------------------
scan-chains:
	@test -f $(NETLIST_ROUTED) -a -f $(DEF_ROUTED) || { echo "FAIL scan chains: no $(NETLIST_ROUTED) or $(DEF_ROUTED)"; exit 1; }
	@python3 scripts/scan_chains.py --netlist $(NETLIST_ROUTED) --def $(DEF_ROUTED) --out $(HANDOFF_DIR)/scan_chains.txt

# The committed description must be the one that the routed design gives.
check-scan-chains: scan-chains
	@if diff -q $(SCAN_CHAINS_FILE) $(HANDOFF_DIR)/scan_chains.txt > /dev/null; then \
	    echo "scan chains: $(SCAN_CHAINS_FILE) is current"; \
	else \
	    diff $(SCAN_CHAINS_FILE) $(HANDOFF_DIR)/scan_chains.txt | head -20; \
	    echo "FAIL scan chains: $(SCAN_CHAINS_FILE) differs from the routed design, make scan-chains and copy it"; \
	    exit 1; \
	fi

# ------------------------------------------------------------------------------
# Capture against the RTL
# ------------------------------------------------------------------------------
# Steps: $(call scan_capture_steps,NETLIST,FOLDER,OPTIONS,GATE_RUN). The gate
# run is run_sim or a timed one; the RTL's next state is always zero-delay.
capture_gate_run = $(call run_sim,$(1)/gate,files.f,scan_capture_tb,sim.log)
scan_capture_steps = python3 scripts/scan_capture.py prepare --netlist $(1) --out $(2) --pdk-root $(PDK_ROOT) \
        --patterns $(CAPTURE_PATTERNS) $(if $(wildcard $(REGISTER_RECORD)),--registers $(REGISTER_RECORD)) \
        $(if $(RENAMED_REGISTERS),--renamed $(RENAMED_REGISTERS)) $(3) \
    && { $(4) || { echo "FAIL scan capture: simulator error, see $(2)/gate/sim.log"; tail -5 $(2)/gate/sim.log; exit 1; }; } \
    && { $(call run_sim,$(2)/rtl,files.f,scan_capture_rtl_tb,sim.log) \
         || { echo "FAIL scan capture: RTL simulator error, see $(2)/rtl/sim.log"; tail -5 $(2)/rtl/sim.log; exit 1; }; } \
    && python3 scripts/scan_capture.py check --out $(2)

check-scan-capture:
	@test -f $(NETLIST_ROUTED) || { echo "FAIL scan capture: no netlist $(NETLIST_ROUTED)"; exit 1; }
	@mkdir -p $(SIM_CHECK_DIR)/scan_capture
	@start=$$(date +%s); \
	( $(call scan_capture_steps,$(NETLIST_ROUTED),$(SIM_CHECK_DIR)/scan_capture,,$(call capture_gate_run,$(SIM_CHECK_DIR)/scan_capture)) ) \
	    > $(SIM_CHECK_DIR)/scan_capture.log 2>&1; \
	status=$$?; cat $(SIM_CHECK_DIR)/scan_capture.log; \
	echo "check-scan-capture $$(( $$(date +%s) - start )) s"; exit $$status

CAPTURE_FAULT_DIR = $(SIM_CHECK_DIR)/fault_scan_capture

fault-scan-capture:
	@mkdir -p $(CAPTURE_FAULT_DIR)
	@python3 tests/faults/swap_gate.py --netlist $(NETLIST_ROUTED) --out $(CAPTURE_FAULT_DIR)/10_eco.v \
	    > $(CAPTURE_FAULT_DIR)/swap.log; status=$$?; cat $(CAPTURE_FAULT_DIR)/swap.log; exit $$status
	@$(call expect_failure,fault-scan-capture,$(call scan_capture_steps,$(CAPTURE_FAULT_DIR)/10_eco.v,$(CAPTURE_FAULT_DIR),, \
	    $(call capture_gate_run,$(CAPTURE_FAULT_DIR))),$(CAPTURE_FAULT_DIR),FAIL scan capture:)
	@flop=$$(sed -n 's/.* feeds \(.*\), written to .*/\1/p' $(CAPTURE_FAULT_DIR)/swap.log); \
	grep -Fq "FAIL scan capture: $$flop:" $(CAPTURE_FAULT_DIR)/check.log \
	    || { echo "FAIL fault-scan-capture: no difference on $$flop, the flop behind the swapped gate"; exit 1; }

# ------------------------------------------------------------------------------
# Timed shift and capture
# ------------------------------------------------------------------------------
# SDF of the routed database at both corners, with its extraction.
sdf:
	@test -f $(DB_ROUTED) -a -f $(SPEF_ROUTED) || { echo "FAIL sdf: no $(DB_ROUTED) or $(SPEF_ROUTED)"; exit 1; }
	@mkdir -p $(SDF_DIR)
	@SDF_DB=$(DB_ROUTED) SDF_SPEF=$(SPEF_ROUTED) SDF_OUT=$(SDF_DIR) \
	    $(call run_pnr,flow/sdf.tcl,$(SDF_DIR)/sdf.log) || { tail -20 $(SDF_DIR)/sdf.log; exit 1; }
	@test -s $(SDF_DIR)/slow.sdf -a -s $(SDF_DIR)/fast.sdf

# The slow corner takes the latest tester input and the earliest strobe with
# the late delays; the fast corner the earliest input, right at the scan
# clock's edge, and the latest strobe with the early delays.
timed_delays = $(if $(filter slow,$(1)),max,min)
timed_window = $(if $(filter slow,$(1)),--input-ns 10 --strobe-ns 30,--input-ns 0 --strobe-ns 40)

timed_shift_steps = python3 scripts/scan_shift.py prepare --netlist $(1) --out $(2) --pdk-root $(PDK_ROOT) \
    && { $(call run_sim_sdf,$(2),files.f,scan_shift_tb,sim.log,$(3),scan_shift_tb.u_chip,$(4)) \
         || { echo "FAIL scan shift: simulator error, see $(2)/sim.log"; tail -5 $(2)/sim.log; exit 1; }; } \
    && { $(call sim_no_violation,$(2)) || { echo "FAIL scan shift: timing check violations in $(2)"; exit 1; }; } \
    && python3 scripts/scan_shift.py check --out $(2)

timed_capture_run = $(call run_sim_sdf,$(1)/gate,files.f,scan_capture_tb,sim.log,$(2),scan_capture_tb.u_chip,$(3)) \
    && { $(call sim_no_violation,$(1)/gate) || { echo "FAIL scan capture: timing check violations in $(1)/gate"; exit 1; }; }

check-scan-timed: check-scan-timed-slow check-scan-timed-fast

check-scan-timed-%: sdf
	@mkdir -p $(SIM_CHECK_DIR)/timed_$*
	@start=$$(date +%s); \
	( $(call timed_shift_steps,$(NETLIST_ROUTED),$(SIM_CHECK_DIR)/timed_$*/scan_shift,$(abspath $(SDF_DIR)/$*.sdf),$(call timed_delays,$*)) ) \
	    > $(SIM_CHECK_DIR)/timed_$*/scan_shift.log 2>&1; \
	shift_status=$$?; tail -10 $(SIM_CHECK_DIR)/timed_$*/scan_shift.log; \
	( $(call scan_capture_steps,$(NETLIST_ROUTED),$(SIM_CHECK_DIR)/timed_$*/scan_capture,--patterns $(TIMED_PATTERNS) \
	    $(call timed_window,$*),$(call timed_capture_run,$(SIM_CHECK_DIR)/timed_$*/scan_capture,$(abspath $(SDF_DIR)/$*.sdf),$(call timed_delays,$*))) ) \
	    > $(SIM_CHECK_DIR)/timed_$*/scan_capture.log 2>&1; \
	capture_status=$$?; cat $(SIM_CHECK_DIR)/timed_$*/scan_capture.log; \
	echo "check-scan-timed-$* ($(SDF_DIR)/$*.sdf, $(call timed_delays,$*) delays) $$(( $$(date +%s) - start )) s"; \
	test $$shift_status -eq 0 -a $$capture_status -eq 0

# ------------------------------------------------------------------------------
# Memory BIST over SPI
# ------------------------------------------------------------------------------
bist_gate_steps = python3 scripts/bist_gate.py prepare --netlist $(1) --out $(2) --pdk-root $(PDK_ROOT) $(3) \
    && { $(call run_sim,$(2),files.f,bist_gate_tb,sim.log) \
         || { echo "FAIL BIST: simulator error, see $(2)/sim.log"; tail -5 $(2)/sim.log; exit 1; }; } \
    && python3 scripts/bist_gate.py check --out $(2)

check-bist-gate:
	@test -f $(NETLIST_ROUTED) || { echo "FAIL BIST: no netlist $(NETLIST_ROUTED)"; exit 1; }
	@mkdir -p $(SIM_CHECK_DIR)/bist_gate
	@start=$$(date +%s); \
	( $(call bist_gate_steps,$(NETLIST_ROUTED),$(SIM_CHECK_DIR)/bist_gate) ) > $(SIM_CHECK_DIR)/bist_gate.log 2>&1; \
	status=$$?; cat $(SIM_CHECK_DIR)/bist_gate.log; \
	echo "check-bist-gate $$(( $$(date +%s) - start )) s"; exit $$status

BIST_FAULT_DIR  = $(SIM_CHECK_DIR)/fault_bist_gate
BIST_FAULT_LINE = FAIL BIST: BIST_FAIL 0x$(shell printf %04x $$((1 << $(BIST_FAULT_MACRO)))): macro $(BIST_FAULT_MACRO) (

# A stuck output bit of one macro must show as that macro's BIST_FAIL bit.
fault-bist-gate:
	@mkdir -p $(BIST_FAULT_DIR)
	@$(call expect_failure,fault-bist-gate,$(call bist_gate_steps,$(NETLIST_ROUTED),$(BIST_FAULT_DIR), \
	    --fault-macro $(BIST_FAULT_MACRO) --fault-bit $(BIST_FAULT_BIT)),$(BIST_FAULT_DIR),$(BIST_FAULT_LINE))
