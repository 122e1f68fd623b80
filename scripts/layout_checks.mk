# ==============================================================================
# layout_checks.mk : layout checks of the routed chip and their faults
# ==============================================================================

FINAL_DEF        ?= build/flow/pnr/final.def
CHIP_GDS         ?= build/flow/bfe_chip.gds
LAYOUT_CHECK_DIR := $(BUILD)/checks
LAYOUT_FAULT_DIR := $(LAYOUT_CHECK_DIR)/faults
CHECK_LAYOUT     := python3 scripts/check_layout.py

.PHONY: check-layout fault-layout

# ------------------------------------------------------------------------------
# Routed chip
# ------------------------------------------------------------------------------
check-layout:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@$(CHECK_LAYOUT) $(FINAL_DEF) --gds $(CHIP_GDS) $(if $(USED_SPARES),--used-spares $(USED_SPARES)) \
	    > $(LAYOUT_CHECK_DIR)/layout.log 2>&1; \
	status=$$?; cat $(LAYOUT_CHECK_DIR)/layout.log; exit $$status

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# A bad input must make its check exit 1 with a line that matches:
# $(call must_fail,NAME,COMMAND,LOG,PATTERN,CHECK)
define must_fail
	@$(2) > $(3) 2>&1; \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q -E '$(4)' $(3); then \
	    echo "fault $(1): $(5) failed as it must"; \
	else \
	    echo "fault $(1): $(5) did not fail with '$(4)' (exit $$status)"; \
	    tail -8 $(3); exit 1; \
	fi
endef

# Each bad copy must make its own check fail with the message given:
# name, check, DEF, GDS option, message.
layout_fault = $(call must_fail,$(1),$(CHECK_LAYOUT) --only $(2) $(3) $(4),$(LAYOUT_FAULT_DIR)/$(1).log,$(5),$(2))

fault-layout:
	@mkdir -p $(LAYOUT_FAULT_DIR)
	@python3 tests/faults/layout_faults.py $(FINAL_DEF) $(LAYOUT_FAULT_DIR) > $(LAYOUT_FAULT_DIR)/faults.log 2>&1 \
	    || { cat $(LAYOUT_FAULT_DIR)/faults.log; exit 1; }
	$(call layout_fault,keepout_cell,keep-out,$(LAYOUT_FAULT_DIR)/keepout_cell.def,,^  keep-out: cell .* lies in it$$)
	$(call layout_fault,keepout_wire,keep-out,$(LAYOUT_FAULT_DIR)/keepout_wire.def,,^  keep-out: net .* wire on Metal3 .* lies in it$$)
	$(call layout_fault,keepout_gds,keep-out,$(FINAL_DEF),--gds $(LAYOUT_FAULT_DIR)/keepout.gds,^  keep-out \(GDS\): layer 10/0 holds 1 shape in it$$)
	$(call layout_fault,decap_window,decap,$(LAYOUT_FAULT_DIR)/decap_window.def,,^decap windows +1 empty .*FAIL$$)
	$(call layout_fault,spare_group,spares,$(LAYOUT_FAULT_DIR)/spare_group.def,,^spare reach .*FAIL$$)
	$(call layout_fault,topmetal2,topmetal2,$(LAYOUT_FAULT_DIR)/topmetal2.def,,^  TopMetal2: .* are 2.00 um apart over)
	$(call layout_fault,utilization,utilization,$(LAYOUT_FAULT_DIR)/utilization.def,,^utilization +6[0-9]\.[0-9]+ % .*FAIL$$)
	@rm -f $(LAYOUT_FAULT_DIR)/*.def
	@echo "fault-layout: every fault failed its check"

# ------------------------------------------------------------------------------
# Supply feed points and the path outside the grid
# ------------------------------------------------------------------------------
SUPPLY_DIR := $(LAYOUT_CHECK_DIR)/supply

.PHONY: supply-points supply-resistance fault-supply-points

# Writes the [power] sources of the sign-off configuration, one point per pad.
supply-points:
	python3 scripts/supply_points.py $(FINAL_DEF) --toml signoff/bfe_chip.toml

# Needs the ir check's logs of the same layout in SIGNOFF_DIR.
supply-resistance: $(GDS_DIR)/bondpad_70x70.gds
	@mkdir -p $(SUPPLY_DIR)
	@python3 scripts/supply_resistance.py $(FINAL_DEF) --signoff $(SIGNOFF_DIR) --bondpad-gds $< \
	    > $(SUPPLY_DIR)/resistance.txt 2>&1; status=$$?; cat $(SUPPLY_DIR)/resistance.txt; exit $$status

# A copy without one pad's strap must fail, naming that pad, which the routed
# DEF itself does not. Other pads may still fail on a layout under work.
fault-supply-points:
	@mkdir -p $(SUPPLY_DIR)
	@python3 tests/faults/unstrap_pad.py $(FINAL_DEF) $(SUPPLY_DIR)/unstrapped.def > $(SUPPLY_DIR)/unstrap.log 2>&1 \
	    || { cat $(SUPPLY_DIR)/unstrap.log; exit 1; }
	@pad=$$(sed -n 's/^unstrap_pad: removed the strap of \([^ ]*\) .*/\1/p' $(SUPPLY_DIR)/unstrap.log); \
	python3 scripts/supply_points.py $(FINAL_DEF) > $(SUPPLY_DIR)/routed.log 2>&1; \
	python3 scripts/supply_points.py $(SUPPLY_DIR)/unstrapped.def > $(SUPPLY_DIR)/unstrapped.log 2>&1; \
	status=$$?; rm -f $(SUPPLY_DIR)/unstrapped.def; \
	if [ -n "$$pad" ] && [ $$status -eq 1 ] \
	    && grep -q "^supply_points: $$pad .* has no strap" $(SUPPLY_DIR)/unstrapped.log \
	    && ! grep -q "^supply_points: $$pad " $(SUPPLY_DIR)/routed.log; then \
	    echo "fault unstrapped_pad: supply points failed on $$pad as they must"; \
	else \
	    echo "fault unstrapped_pad: supply points did not fail on '$$pad' (exit $$status)"; \
	    tail -8 $(SUPPLY_DIR)/unstrapped.log; exit 1; \
	fi

# ------------------------------------------------------------------------------
# IO rails of the pad ring
# ------------------------------------------------------------------------------
IO_LEF      := $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef
PAD_POWER   := $(SIGNOFF_DIR)/power/instances.tsv
IO_FAULT_DIR = $(SUPPLY_DIR)/io_faults

# IO supply of the power corner (typical pads, 1.2 V core and 3.3 V IO)
IO_VOLTS    := 3.3

io_rail_drop = python3 scripts/io_rail_drop.py --def $(1) --io-lef $(IO_LEF) --tech-lef $(TECH_LEF) \
    --power $(2) --limits signoff/bfe_chip.limits.toml --volts $(IO_VOLTS) --out $(3)

.PHONY: io-rail-drop fault-io-rail-drop

# Needs the power check's instance table of the same layout in SIGNOFF_DIR.
io-rail-drop:
	@mkdir -p $(SUPPLY_DIR)
	@$(call io_rail_drop,$(FINAL_DEF),$(PAD_POWER),$(SUPPLY_DIR)/io_rail_drop.txt)

# A ring with one filler cell taken out is open, and the dsc_clk pad at a
# thousand times its power drops the rails too far.
io_fault = $(call must_fail,$(1),$(call io_rail_drop,$(2),$(3),$(IO_FAULT_DIR)/$(1).txt),$(IO_FAULT_DIR)/$(1).log,$(4),the IO rail drop)

fault-io-rail-drop:
	@mkdir -p $(IO_FAULT_DIR)
	@awk '!done && / sg13g2_Filler200 \+/ { done = 1; next } { print }' $(FINAL_DEF) > $(IO_FAULT_DIR)/open_ring.def
	@awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "u_pad_dsc_clk" { $$6 = $$6 * 1000 } { print }' \
	    $(PAD_POWER) > $(IO_FAULT_DIR)/hot_pad.tsv
	$(call io_fault,open_ring,$(IO_FAULT_DIR)/open_ring.def,$(PAD_POWER),^FAIL io rail drop: ring open on the )
	$(call io_fault,hot_pad,$(FINAL_DEF),$(IO_FAULT_DIR)/hot_pad.tsv,^FAIL io rail drop: a rail drops more than 1.6%)
	@rm -f $(IO_FAULT_DIR)/open_ring.def
