# ==============================================================================
# backend.mk : spares, clock trees, decap, routing and the merged GDS
# ==============================================================================

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
SPARE_CELLS       := sg13g2_sdfrbpq_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_buf_2 \
                     sg13g2_slgcp_1
SPARE_TIE_CELL    := sg13g2_tielo
SPARE_REACH       := 150
SPARE_FLOP_CLOCKED := 1
# Releases 1.0.1, 1.1.1 and 2.0.1 keep the placing measure, by row piece, that placed
# their groups; see spare_reach in flow/spare_map.tcl.
SPARE_SAMPLE_BY   := piece

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
CTS_BUFFERS       := sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER   := sg13g2_buf_16
CTS_CLUSTER_SIZE  := 8
CTS_LEAF_BUFFERS  :=
CLOCK_ROOTS_AT_PADS :=
TRUNK_WIDTH       := *2
TRUNK_SPACING     := *2
CLOCK_TRUNK_LAYERS :=
PORT_INSET        := 12
SETUP_MARGIN      := 0.05
HOLD_MARGIN       := 0.05
HOLD_SETUP_GUARD  := 0.80
PORT_SPLIT_BUFFER := sg13g2_buf_2
PORT_MUX_CELL     := sg13g2_mux2_2
SRAM_ADVANCE      := 0.60
SRAM_TAP_REACH    := 300
DIVIDER_LEAD      := 0.60
DIVIDER_TAP_CELLS := sg13g2_buf_8 sg13g2_buf_16
CLOCK_GATE_SPAN   := 0
CLOCK_GATE_GROUP_MIN := 16

# ------------------------------------------------------------------------------
# Test modes
# ------------------------------------------------------------------------------
CONSTRAINTS_DIR    := constraints
SCAN_DELAY_CELL    := sg13g2_dlygate4sd3_1
SCAN_CLOCK_BUFFER  := sg13g2_buf_16
SCAN_TRIM_CELLS    := sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4
SCAN_DELAY_MOST    := 40
SCAN_TRIM_ADD      := 0
SCAN_HOLD_MARGIN   := 0.05
SPEC_HOLD_UNCERTAINTY := 0.05
SCAN_SETUP_GUARD   := 2.00
SCAN_TESTER_INPUTS := pix_data* pix_lval pix_fval dsc_ready spi_mosi spi_csn scan_en

# ------------------------------------------------------------------------------
# Decap and filler cells
# ------------------------------------------------------------------------------
DECAP_CELLS       := sg13g2_decap_8 sg13g2_decap_4
DECAP_WINDOW      := 100
# Spots that the ECO stage tries in a window left without decap
DECAP_MEND_TRIES  := 40
FILL_CELLS        := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
GRT_ADJUST        := Metal1 0.30 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15
ANTENNA_DIODE     := sg13g2_antennanp
ANTENNA_MARGIN    := 10
ROUTE_END_ITER    := 64
ROUTE_SETUP_ARGS  :=
ECO_SLEW_MARGIN   := 10
ECO_CAP_MARGIN    := 10
RC_RULES          := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
RC_SCALE_SLOW     := 1.12
RC_SCALE_FAST     := 0.88
# kohm/um and pF/um at nominal, fitted to the extraction by RC_RULES
LAYER_RC          := Metal1 7.2e-4 1.80e-4  Metal2 4.3e-4 1.74e-4  Metal3 3.5e-4 1.58e-4 \
                     Metal4 4.1e-4 1.46e-4  Metal5 4.6e-4 1.47e-4
WIRE_RC           := 2.15e-3 1.61e-4

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
KIT_KLAYOUT       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
LAYER_MAP         := $(KIT_KLAYOUT)/tech/sg13g2.map
CELL_GDS          := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                     $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
                     $(foreach m,$(MACRO_CELLS),$(KIT_SRAM)/gds/$(m).gds)
BONDPAD_SIZE      := 70.0

# ==============================================================================
# Targets
# ==============================================================================
GDS_DIR      := $(BUILD)/gds
FINAL_DEF    := $(STAGE_DIR)/final.def
CHIP_GDS     := $(BUILD)/$(DESIGN_TOP).gds
BACKEND_TCL  := $(PNR_COMMON) flow/backend.mk flow/stages.tcl flow/spare_map.tcl flow/scan_timing.tcl \
                $(wildcard constraints/*.sdc)
KLAYOUT_RUN   = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

.PHONY: spares cts fill route eco gds route-image

spares: $(STAGE_DIR)/6_spares.odb
cts:    $(STAGE_DIR)/7_cts.odb
fill:   $(STAGE_DIR)/8_fill.odb
route:  $(STAGE_DIR)/9_route.odb
eco:    $(FINAL_DEF)
gds:    $(CHIP_GDS) route-image
route-image: $(BUILD)/route.png

$(BUILD)/6_spares.sum: $(STAGE_DIR)/5_place.odb flow/spares.tcl $(BACKEND_TCL) FORCE
	$(stamp_on_hash)

$(BUILD)/7_cts.sum: $(STAGE_DIR)/6_spares.odb flow/cts.tcl $(FUNC_SDC) $(BACKEND_TCL) FORCE
	$(stamp_on_hash)

$(BUILD)/8_fill.sum: $(STAGE_DIR)/7_cts.odb flow/fill.tcl $(BACKEND_TCL) FORCE
	$(stamp_on_hash)

$(BUILD)/9_route.sum: $(STAGE_DIR)/8_fill.odb flow/route.tcl $(FUNC_SDC) $(BACKEND_TCL) FORCE
	$(stamp_on_hash)

$(BUILD)/10_eco.sum: $(STAGE_DIR)/9_route.odb flow/eco.tcl flow/decap_windows.tcl $(FUNC_SDC) $(BACKEND_TCL) FORCE
	$(stamp_on_hash)

$(FINAL_DEF): $(STAGE_DIR)/10_eco.odb
	@cp $(STAGE_DIR)/10_eco.def $@

# ------------------------------------------------------------------------------
# GDS: layout, bond pad, seal ring and fill, merged into the top cell
# ------------------------------------------------------------------------------
$(GDS_DIR)/bondpad_70x70.gds: flow/backend.mk
	@mkdir -p $(@D) $(LOG_DIR)
	@$(KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/bondpad.py -rd diameter=$(BONDPAD_SIZE) -rd shape=square \
	    -rd output=$(abspath $@) > $(LOG_DIR)/bondpad.log 2>&1 || { tail -20 $(LOG_DIR)/bondpad.log; exit 1; }

$(GDS_DIR)/layout.gds: $(FINAL_DEF) $(GDS_DIR)/bondpad_70x70.gds flow/stream.py
	@start=$$(date +%s); \
	$(KLAYOUT_RUN) -r flow/stream.py -rd def_file=$(FINAL_DEF) -rd top=$(DESIGN_TOP) -rd layer_map=$(LAYER_MAP) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd gds="$(CELL_GDS) $(GDS_DIR)/bondpad_70x70.gds" \
	    -rd output=$@ > $(LOG_DIR)/stream.log 2>&1 || { tail -20 $(LOG_DIR)/stream.log; exit 1; }; \
	echo "stream $$(( $$(date +%s) - start )) s"

# The kit's seal ring generator lays its width along y and its height along x.
$(GDS_DIR)/sealring.gds: $(FINAL_DEF) flow/backend.mk
	@size=$$(awk '/^DIEAREA/ { printf "-rd width=%.3f -rd height=%.3f", $$8 / 1000, $$7 / 1000 }' $(FINAL_DEF)); \
	$(KLAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py $$size -rd output=$(abspath $@) \
	    > $(LOG_DIR)/sealring.log 2>&1 || { tail -20 $(LOG_DIR)/sealring.log; exit 1; }

$(CHIP_GDS): $(GDS_DIR)/layout.gds $(GDS_DIR)/sealring.gds flow/merge.py
	@start=$$(date +%s); \
	$(KLAYOUT_RUN) -r flow/merge.py -rd chip_gds=$(GDS_DIR)/layout.gds -rd sealring_gds=$(GDS_DIR)/sealring.gds \
	    -rd top_name=$(DESIGN_TOP) -rd output=$@ \
	    > $(LOG_DIR)/merge.log 2>&1 || { tail -20 $(LOG_DIR)/merge.log; exit 1; }; \
	echo "merge and fill $$(( $$(date +%s) - start )) s"
	@grep -a "^merge:" $(LOG_DIR)/merge.log

$(BUILD)/route.png: $(FINAL_DEF) flow/route_image.tcl
	@IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$@ $(call run_image,flow/route_image.tcl,$(LOG_DIR)/route_image.log) \
	    || { tail -20 $(LOG_DIR)/route_image.log; exit 1; }
	@test -f $@
