# ==============================================================================
# settings.mk : flow settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
PDK_ROOT          ?= /opt/pdk
KIT_REF           := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SRAM          := $(KIT_REF)/sg13g2_sram
MACRO_CELLS       := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                     RM_IHPSG13_1P_512x16_c2_bm_bist

TECH_LEF          := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEFS         := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                     $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
                     $(foreach m,$(MACRO_CELLS),$(KIT_SRAM)/lef/$(m).lef) \
                     flow/bondpad_70x70.lef
LIB_SLOW          := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                     $(foreach m,$(MACRO_CELLS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
LIB_FAST          := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                     $(foreach m,$(MACRO_CELLS),$(KIT_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)

# ------------------------------------------------------------------------------
# Common
# ------------------------------------------------------------------------------
THREADS           := 8
SITE              := CoreSite
SIGNAL_LAYERS     := Metal1-Metal5
WIRE_RC_LAYERS    := Metal3 Metal4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_EFFORT        := medium
SYNTH_DONT_USE      := sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dfrbp_2 \
                       sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* \
                       sg13g2_fill*
CLOCK_GATE_CELL     := sg13g2_slgcp_1
CLOCK_GATE_MIN_BITS := 8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
CORE_SIZE         := 2548
DIE_SIZE          := 3289
CORE_UTILIZATION  := 0.53
SPARE_SHARE       := 0.02
DECAP_SHARE       := 0.10
KEEPOUT_SIZE      := 350
SEAL_MARGIN       := 65
BONDPAD_CELL      := bondpad_70x70
BONDPAD_GAP       := 5
IO_FILLERS        := sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                     sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
RING_PAD_GAP      := 15

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------
MACRO_HALO        := 10
CHANNEL_MIN       := 60
CHANNEL_DENSITY   := 0.60
PAIR_GAP          := 20
SPINE_WIDTH       := 120
PIXEL_BAND        := 60
SOUTH_BAND        := 140
EAST_MARGIN       := 20
LABELER_GAP       := 20
LONE_STRIP        := lower

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
RING_WIDTH        := 10.0
RING_SPACING      := 5.0
RING_CORE_OFFSET  := 10.0
RAIL_WIDTH        := 0.44
STRAP_WIDTH       := 4.0
STRAP_PITCH       := 50.0
STRAP_OFFSET      := 12.0
SRAM_STRAP_WIDTH  := 2.0
SRAM_STRAP_PITCH  := 20.0
SRAM_STRAP_OFFSET := 5.0
SRAM_GRID_HALO    := 5.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
SCAN_CHAINS       := 8
SCAN_BAND         := 100
LOCKUP_CELL       := sg13g2_dllrq_1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
PLACE_DENSITY     := 0.60
ROUTE_ADJUST      := Metal1 0.80 Metal2 0.55 Metal3 0.40 Metal4 0.25 Metal5 0.25
PNR_DONT_USE      := sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdfbbp_1 sg13g2_dfrbp_2 \
                     sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_ebufn* sg13g2_einvn* \
                     sg13g2_antennanp sg13g2_decap* sg13g2_fill*
PLACE_TIMING      := 1
REPORT_DERATE     := 0.05
SETUP_UNCERTAINTY := 0.26
IMAGE_WIDTH       := 1600

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQUIV_CLOCKS       := clk pix_clk spi_sclk scan_clk
EQUIV_CONSTANTS    := scan_en=0 test_mode=0
EQUIV_RESET        := rst_n=0
EQUIV_RESET_CYCLES := 4
EQUIV_WALL         := 3600
