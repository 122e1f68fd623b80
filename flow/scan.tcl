# ==============================================================================
# scan.tcl : scan flip-flops in place of plain ones
# ==============================================================================

source flow/common.tcl

# The constraints are not read here: the flip-flops are swapped under them,
# which would drop every constraint that names their pins.
read_db $::env(STAGE_DIR)/2_macros.odb
read_libraries

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable on the core side of its pad
# ------------------------------------------------------------------------------
set scan_en_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set core_side [[$iterm getInst] findITerm p2c]
    if {$core_side eq "NULL"} {
        continue
    }
    # The RTL leaves scan_en unread until the chains exist, so its net may be missing.
    if {[$core_side getNet] eq "NULL"} {
        $core_side connect [odb::dbNet_create $block scan_en_core]
    }
    set scan_en_net [$core_side getNet]
}
if {$scan_en_net eq ""} {
    error "scan: no pad on scan_en"
}
puts "scan: scan enable net [$scan_en_net getName]"

# ------------------------------------------------------------------------------
# Swap flip-flops
# ------------------------------------------------------------------------------
# Scan inputs are tied low until the chains are stitched after global placement.
set tie_master [$db findMaster sg13g2_tielo]
set swapped 0
set tie_net ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists ::scan_twin($master)]} {
        continue
    }
    # The scan twin has two pins more, so the cell is made anew under its name.
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $::scan_twin($master)] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    if {$swapped % 8 == 0} {
        set tie_net [odb::dbNet_create $block scan_tie_[expr {$swapped / 8}]]
        set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$swapped / 8}]]
        [$tie findITerm L_LO] connect $tie_net
    }
    [$inst findITerm SCE] connect $scan_en_net
    [$inst findITerm SCD] connect $tie_net
    incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"

# ------------------------------------------------------------------------------
# Clock gates open in shift
# ------------------------------------------------------------------------------
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set sce [$inst findITerm SCE]
    if {[$sce getNet] ne $scan_en_net} {
        $sce disconnect
        $sce connect $scan_en_net
    }
    incr gates
}
puts "scan: $gates clock gates enabled by [$scan_en_net getName]"

save_stage 3_scan
