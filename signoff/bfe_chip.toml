# ==============================================================================
# bfe_chip.toml : sign-off of the flat chip with pads
# ==============================================================================

include  = "signoff/bfe_chip.limits.toml"
design   = "design.json"
patience = 4

[vars]
build = "build/flow"

[files]
synth = "$build/synth/bfe_chip.v"
def   = "$build/pnr/final.def"
gds   = "$build/bfe_chip.gds"

# The layout is made with the kit's own technology, cell and pad views, whose
# top via rules are named unlike those of the stock flow's copies.
[platform]
lef     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
           "flow/bondpad_70x70.lef"]
gds     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# ------------------------------------------------------------------------------
# Modes and corners
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name    = "scan"
sdc     = ["constraints/scan.sdc"]
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[[mode]]
name    = "bist"
sdc     = ["constraints/bist.sdc"]
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

# Pads are timed with the IO library whose core supply matches the corner.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
[timing]
max_fanout = 8

[[timing.clock]]
name           = "dsc_clk_div"
modes          = ["func", "bist"]
period_ns      = 17.39              # core clock divided by 2
uncertainty_ns = [0.05, 0.26]

[[timing.macro_pin]]
name   = ["u_pad_dsc_clk/pad", "u_pad_dsc_valid/pad", "u_pad_dsc_data_*/pad", "u_pad_spi_miso/pad",
          "u_pad_irq/pad"]
reason = "the 10 pF board load is above the output pad's Liberty limit of 2.1 pF, and within its delay tables up to 15 pF"

# ------------------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------------------
# Each core supply pad feeds the core ring where its own strap enters it, one
# point per pad in the order of the pad names. Written by
# scripts/supply_points.py from the routed DEF; do not edit by hand.
[power]
sources.VDD = [["TopMetal1", 355.56, 1191.22], ["TopMetal1", 2933.40, 572.75], ["TopMetal1", 2933.40, 2439.72],
               ["TopMetal2", 482.56, 2933.16], ["TopMetal2", 2618.00, 2933.16], ["TopMetal2", 1081.03, 355.44]]
sources.VSS = [["TopMetal1", 340.56, 2430.66], ["TopMetal1", 2948.40, 1183.65], ["TopMetal1", 2948.40, 2897.66],
               ["TopMetal2", 1457.56, 2948.16], ["TopMetal2", 2919.00, 2948.16], ["TopMetal2", 2057.56, 340.44]]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fifo.wr_gray", "u_core.u_fifo.rd_gray"]
reason = "pixel FIFO pointers in Gray code, each through sync_2ff into the other side"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_fifo.g_row[*].word"]
reason = "FIFO words are held in the pixel domain and read once the synchronized write pointer covers them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_threshold.request"]
reason = "threshold request toggle into the pixel domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_threshold.held"]
reason = "threshold value held in the core domain and captured on a change of the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.wr_req", "u_core.u_spi.rd_req", "u_core.u_spi.rd_ack"]
reason = "SPI write and read request toggles into the core domain, and the read acknowledge back"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.wr_addr_hold", "u_core.u_spi.wr_data_hold", "u_core.u_spi.rd_addr_hold"]
reason = "SPI address and write word held in the SPI domain and taken on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.rd_data_q"]
reason = "read data held in the core domain and shifted out once the synchronized acknowledge matches the request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pix_if.ovf_toggle"]
reason = "FIFO overflow toggle into the core domain, where it sets the sticky PIX_OVF"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clk_rst.fifo_req", "u_core.u_clk_rst.u_sync_req.q"]
reason = "four-phase handshake of the joint FIFO reset between the core and pixel domains"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.rd_req", "u_core.u_spi.rd_addr_hold", "u_core.u_spi.wr_req",
          "u_core.u_spi.wr_addr_hold", "u_core.u_spi.wr_data_hold", "u_core.u_spi.u_sync_rd_ack.*"]
modes  = ["func", "bist"]
reason = "spi_sclk registers that the pad reset alone resets keep their reset values at any spi_sclk edge around its release: while spi_csn is high the bit logic is held in reset, so edge_count is 0, the read request and address load only at edge 7 and the write request at edge 31, the write hold's clock gate stays closed, and the core reset holds rd_ack at 0 until after the release"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.edge_count", "u_core.u_spi.shift_in", "u_core.u_spi.addr_in",
          "u_core.u_spi.is_read", "u_core.u_spi.shift_out", "u_core.u_spi.miso_q"]
modes  = ["func", "bist"]
reason = "the SPI bit logic is reset while rst_n is low or spi_csn is high; no transfer starts until 200 ns after rst_n rises (Interface Specification, section 2), so spi_csn is high at the release, and the bit logic leaves reset at the falling edge of spi_csn, ahead of the transfer's first spi_sclk edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "the pad reset asserts asynchronously and is released through reset_sync in each domain"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flip-flops replace plain ones after the floorplan, and the chains are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
[[fault]]
name    = "cell_in_keepout"
build   = "python3 tests/faults/cell_in_keepout.py build/flow/pnr/5_place.def"
command = "python3 scripts/check_floorplan.py build/flow/pnr/5_place.def"
says    = "lies in it"
needs   = ["build/flow/pnr/5_place.def"]

# The multiply-add without its mask of addend bits shifted out of the sum;
# the shapes run's case case_lost_addend must fail on H7.
[[fault]]
name  = "fma_lost_mask"
patch = "tests/faults/fma_lost_mask.patch"
fails = "bench:run/test=shapes,ready=random,seed=1"
