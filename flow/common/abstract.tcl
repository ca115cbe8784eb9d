# ----------------------------------------------------------------------
# abstract.tcl                LEF abstract or timing view of a block
# ----------------------------------------------------------------------
set load_constraints 0
source flow/common/load.tcl

# The view is written without the clock port's driver and with scan_en
# free, so that the level above sees the shift arcs too.
set ::abstract_view 1
set ::scan_en_free  1

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# A routed block is extracted. A placed one is estimated, with ideal
# clocks until its tree is built.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set clock_driver [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set tree_built [string match BUF* [[$clock_driver getMaster] getName]]

set timing_view [expr {[file extension $::env(OUTPUT)] eq ".lib"}]
# The parasitics stay in the build folder, so that the abstract folder
# holds only what the level above reads
# A level that names VIEW_SPEF is timed on that extraction instead.
if {$routed && $timing_view && [info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} elseif {$routed && $timing_view} {
    set spef [file join $::env(BUILD_DIR) [file rootname [file tail $::env(OUTPUT)]].spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {$tree_built} {
    read_tree_constraints
} else {
    read_sdc $::env(SDC_FUNC)
}

# ----------------------------------------------------------------------
# Supply straps above the signal layers
# ----------------------------------------------------------------------
# Layers above the top signal layer carry supply alone. Their straps go
# into the LEF whole, as the supply pins, and leave those layers free of
# blockage so that the level above sees the grid it must join. The straps
# are moved from the wiring to the pins in this session only.
proc via_top_level {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
}

proc supply_straps_to_pins {block top_level} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set straps {}
        set above {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    if {[via_top_level $box] > $top_level} {
                        lappend above $box
                    }
                } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend above $box
                    lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {![llength $straps]} continue

        foreach box $above {
            odb::dbSBox_destroy $box
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            foreach strap $straps {
                odb::dbBox_create $bpin {*}$strap
            }
            $bpin setPlacementStatus FIRM
        }
        puts "abstract: [$net getName] has [llength $straps] straps above the signal layers as its pins"
    }
}

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------
set output $::env(OUTPUT)
switch [file extension $output] {
    .lef {
        set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
        supply_straps_to_pins $block $top_level
        write_abstract_lef -bloat_occupied_layers $output
    }
    .lib {
        set name [file rootname [file tail $output]]
        write_timing_model -library_name $name -cell_name $::env(DESIGN_TOP) $output
    }
    default {
        error "abstract: no writer for $output"
    }
}
