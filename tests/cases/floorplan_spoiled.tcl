# ----------------------------------------------------------------------
# floorplan_spoiled.tcl       Layout that breaks every floorplan target
# ----------------------------------------------------------------------

# Settings
set core_utilization 0.70
set signal_layers    M2-M7
set scan_chains      {{0 7 {*}}}

# SRAM 0 of bank 2 turned upright, its pins now facing the die edge
foreach inst [$block getInsts] {
    if {[regexp $sram_name_pattern [$inst getName] -> bank index] && $bank == 2 && $index == 0} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# A lane pin moved to the north edge
set die [$block getDieArea]
place_pin -pin_name {opnd_data[5]} -layer M5 \
    -location [list 60.0 [expr {double([$die yMax]) / $dbu}]] -force_to_die_boundary

# A cell moved into the keep-out beside SRAM 1 of bank 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [regexp $sram_name_pattern [$inst getName] -> bank index]
        && $bank == 0 && $index == 1} {
        set box [$inst getBBox]
    }
}
set cell [$block findInst {rst_n_q$_DFF_P_}]
$cell setLocation [expr {[$box xMin] - 2 * [$site getWidth]}] [$box yMin]

# One flop fed straight from scan_in[3], which forks chain 3
set head [[$block findBTerm {scan_in[3]}] getNet]
set flop [$block findInst {u_arbiter.evt_steal$_DFF_P_}]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $head
