# ============================================================================
# spoil.tcl: partition database with known floorplan faults
# ============================================================================

source flow/common.tcl

# Views and database
read_lef [kit_tech_lef]
foreach lef [kit_cell_lefs $flow_vts] {
    read_lef $lef
}
foreach lef [kit_macro_lefs $macros] {
    read_lef $lef
}
read_db [rxbf_env RXBF_CHECK_ODB]
set block [ord::get_db_block]

# Focus table 1 turned to face west
set table [$block findInst u_tbl.u_tbl1]
set before [$table getBBox]
lassign [list [$before xMin] [$before yMin]] x y
$table setPlacementStatus PLACED
$table setOrient R0
$table setLocation $x $y
$table setPlacementStatus FIRM

# Strobe pin moved to the north edge
set die [$block getDieArea]
place_pin -pin_name afe_strobe -layer M5 -force_to_die_boundary \
    -location [list [dbu2um [expr {[$die xMax] / 2}]] [dbu2um [$die yMax]]]

# Fixed core one grid step wider
# Only a release that keeps a fixed core is given this fault. The core grows
# east, so every macro stays inside it and on its grid.
if {$outline(group_core_w) ne ""} {
    set core [$block getCoreArea]
    $block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMax] + [um2dbu 0.432]}] [$core yMax]]
}

# Signals allowed up to M7
$block setMaxRoutingLayer 7

# Chain 0 forks into chain 1, whose scan input then reaches nothing, and
# the first flop of chain 3 is moved to a second clock
set handle [open [file join $report_dir scan_chains.txt]]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+) \S+ \d+ \d+: (\S+)} $line -> chain name]} {
        set first($chain) [$block findInst [string map {\\ {}} $name]]
    }
}
close $handle

set si [$first(1) findITerm SI]
$si disconnect
$si connect [[$block findBTerm scan_out\[0\]] getNet]

set spare [odb::dbNet_create $block clk_spare]
set port [odb::dbBTerm_create $spare clk_spare]
$port setIoType INPUT
set clock [$first(3) findITerm CLK]
$clock disconnect
$clock connect $spare

# A buffer inside the keep-out east of history SRAM 0
set sram [[$block findInst {u_hmem.g_sram\[0\].u_sram}] getBBox]
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$sram xMax] + [um2dbu 0.54]}] [expr {[$sram yMin] + [um2dbu 10.8]}]
        break
    }
}

# A cell off its VDD rail
foreach inst [$block getInsts] {
    set pin [$inst findITerm VDD]
    if {![[$inst getMaster] isBlock] && $pin ne "NULL" && [$pin getNet] ne "NULL"} {
        $pin disconnect
        break
    }
}

write_db [rxbf_env RXBF_SPOILED_ODB]
