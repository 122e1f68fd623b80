# ==============================================================================
# late_leaf.tcl : delay cells ahead of one core register's clock pin
# ==============================================================================

source flow/stages.tcl

read_db $::env(CLOCK_CHECK_DB)
foreach lib $::env(CLOCK_CHECK_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# The first flip-flop of the core logic on clk by name, the divider left out
set dividers [clock_dividers]
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[string match u_core.*/CLK $name] && $name ni $dividers} {
        lappend registers [list $name $pin]
    }
}
lassign [lindex [lsort -index 0 $registers] 0] name pin

# Delay cells in series between the register's leaf net and its clock pin
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set clock_pin [sta::sta_to_db_pin $pin]
set register [$clock_pin getInst]
set leaf [$clock_pin getNet]
lassign [$register getLocation] x y
set kept [list [$register isDoNotTouch] [$leaf isDoNotTouch]]
$register setDoNotTouch 0
$leaf setDoNotTouch 0
$clock_pin disconnect
set net $leaf
for {set index 0} {$index < $::env(LATE_LEAF_CELLS)} {incr index} {
    set cell [odb::dbInst_create $block $master late_leaf_$index]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block late_leaf_net_$index]
    [$cell findITerm X] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}
$clock_pin connect $net
$register setDoNotTouch [lindex $kept 0]
$leaf setDoNotTouch [lindex $kept 1]

write_db $::env(LATE_LEAF_DB)
puts "late_leaf: $::env(LATE_LEAF_CELLS) delay cells ahead of $name"
