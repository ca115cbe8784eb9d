# ----------------------------------------------------------------------
# eco.tcl                     Top level repair on the routed database
# ----------------------------------------------------------------------
# Each corner gets a mode of its own below. load.tcl would put both
# corners into one mode, so it sees the slow libraries alone.
set fast_libs $::env(FAST_LIB_FILES)
unset ::env(FAST_LIB_FILES)
set load_constraints 0
source flow/common/load.tcl
set ::env(FAST_LIB_FILES) $fast_libs

source flow/mudlark_rf/clock_report.tcl
source flow/mudlark_rf/budgets.tcl

set reports $::env(BUILD_DIR)/reports
set stage   $::env(STAGE)

# ----------------------------------------------------------------------
# Corners as the sign-off reads them
# ----------------------------------------------------------------------
# The sign-off times one corner a session on its own extraction. Each
# corner is therefore a mode with its own constraints, in which the port
# budgets are numbers counted from that corner's mean clock arrival, and
# every corner reads the parasitics that were extracted as the sign-off
# extracts them. Both were written from this layout before the stage.
foreach lib $fast_libs {
    read_liberty $lib
}
# The fast cells came after the list in load.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

set corner_libs [dict create ss $::env(LIB_FILES) ff $fast_libs]
set corners {}
dict for {corner sdc} $::env(ECO_SDC) {
    read_sdc -mode $corner $sdc
    define_scene $corner -mode $corner -liberty [dict get $corner_libs $corner]
    lappend corners $corner
}

# The partition bounds get a scene of their own at the slow corner, so
# that setup repair keeps to them while the figures of each corner stay
# those of the sign-off.
read_sdc -mode bounds [dict get $::env(ECO_SDC) ss]
define_scene bounds -mode bounds -liberty $::env(LIB_FILES)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach scene [concat $corners bounds] {
    read_spef -corner $scene $::env(ECO_SPEF)
}

set_mode bounds
bound_partition_ports

# ----------------------------------------------------------------------
# Station chains on the extracted layout
# ----------------------------------------------------------------------
# The tree stage aims each station chain on global-route estimates. Once
# routed and extracted, the four station groups land up to 30 ps apart,
# which takes the output hold budget of one copy and the hold of another
# copy's output ports. Every delay buffer of each chain is resized here,
# one at a time and twice over, to bring its group's mean nearest the aim
# at both corners. The chain drives the whole group, so its output moves
# every register alike and is the only pin timed while sizes are tried.
# The changed cells are legalized and their nets routed with the repair
# below.
proc station_aims {slice} {
    global slice_latency slice_port_offset station_lead
    set aims {}
    foreach corner {ss ff} {
        set pin_arrival [clock_arrival $corner [get_pins u_slice$slice/clk]]
        dict set aims $corner [expr {$pin_arrival + [dict get $slice_latency $corner max] \
            + [dict get $slice_port_offset $corner] - $station_lead}]
    }
    return $aims
}

proc group_offsets {pins aims} {
    set offsets {}
    dict for {corner aim} $aims {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [clock_arrival $corner $pin]}]
        }
        dict set offsets $corner [expr {$sum / [llength $pins] - $aim}]
    }
    return $offsets
}

# Offsets now, from those at the start and the move of the chain's output
proc chain_offsets {start probe at_start} {
    set offsets {}
    dict for {corner offset} $start {
        dict set offsets $corner [expr {$offset + [clock_arrival $corner $probe] - [dict get $at_start $corner]}]
    }
    return $offsets
}

proc worst_offset {offsets} {
    tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]
}

set trimmed {}
for {set slice 0} {$slice < 4} {incr slice} {
    set root  clk_stations$slice
    # The chain drives the tree's root net and is walked back from it
    set chain {}
    set net [$block findNet $root]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match ${root}_delay* [$inst getName]]} {
                set driver $inst
            }
        }
        if {$driver eq ""} break
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    if {![llength $chain]} {
        error "eco: $root has no delay buffer"
    }
    set probe [sta::db_to_sta_pin [[lindex $chain end] findITerm Y]]

    set aims     [station_aims $slice]
    set start    [group_offsets [branch_pins $root] $aims]
    set at_start {}
    foreach corner {ss ff} {
        dict set at_start $corner [clock_arrival $corner $probe]
    }
    set before [lmap inst $chain {[$inst getMaster] getName}]

    set best [worst_offset $start]
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach inst $chain {
            $inst setDoNotTouch 0
            set kept [[$inst getMaster] getName]
            foreach cell $delay_sizes {
                $inst swapMaster [$db findMaster $cell]
                set miss [worst_offset [chain_offsets $start $probe $at_start]]
                if {$miss < $best - 0.05} {
                    set best $miss
                    set kept $cell
                }
            }
            $inst swapMaster [$db findMaster $kept]
            $inst setDoNotTouch 1
        }
    }

    set after   [lmap inst $chain {[$inst getMaster] getName}]
    set offsets [group_offsets [branch_pins $root] $aims]
    set line [format "%s %d buffers, %s, group %+.1f / %+.1f ps from its aim before, %+.1f / %+.1f ps after" \
        $root [llength $chain] [string map {_ASAP7_75t_L ""} [join $after]] \
        [dict get $start ss] [dict get $start ff] [dict get $offsets ss] [dict get $offsets ff]]
    puts "eco: $line"
    lappend trimmed $line
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
# Worst slack at registers and at outputs, as the sign-off splits them,
# and the ends under each margin, by corner
proc eco_figures {label} {
    global corners stage eco_setup_margin eco_hold_margin
    set lines {}
    set under {}
    foreach corner $corners {
        foreach {side check margin} [list max setup $eco_setup_margin min hold $eco_hold_margin] {
            set worst [dict create $check none output_$check none]
            set count 0
            foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 \
                    -endpoint_path_count 1 -sort_by_slack] {
                set slack [get_property $path slack]
                set end   [get_property $path endpoint]
                set item  [expr {[get_property $end is_port] ? "output_$check" : $check}]
                if {[dict get $worst $item] eq "none"} {
                    dict set worst $item [format %.1f $slack]
                }
                if {$slack < $margin} {
                    incr count
                    lappend under [format "%-6s %-2s %-5s %7.1f ps  %s -> %s" $label $corner $check $slack \
                        [get_full_name [get_property $path startpoint]] [get_full_name $end]]
                }
            }
            lappend lines [format "%s: %-6s %-5s %-2s worst %s ps, outputs %s ps, %d ends under %s ps" \
                $stage $label $check $corner [dict get $worst $check] [dict get $worst output_$check] \
                $count $margin]
        }
    }
    foreach line $lines {
        puts $line
    }
    return [list $lines $under]
}

proc cell_list {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

lassign [eco_figures before] before_lines before_under
set before_cells [cell_list]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# The repair times the sign-off's parasitics and the wires that it
# changes by its own estimate, and the changed nets are then routed
# again. The hold cells are freed for this stage alone, as in the stages
# before, and hold is repaired by the hook that the tools' include names.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin

unset_dont_use [get_lib_cells $hold_cells]
source $::env(HOLD_HOOK)
hold_repair $eco_hold_margin $eco_setup_margin $hold_buffer_limit
set_dont_use [get_lib_cells $hold_cells]

detailed_placement
global_route -end_incremental
detailed_route \
    -output_drc $reports/${stage}_drc.rpt \
    -droute_end_iter $route_iterations \
    -droute_time_limit $route_time_limit
check_placement

# ----------------------------------------------------------------------
# After
# ----------------------------------------------------------------------
# The new wires are timed by the repair's estimate here. The layout as
# the sign-off extracts it is timed after the stage.
lassign [eco_figures after] after_lines after_under
set after_cells [cell_list]

set added   {}
set removed {}
set resized {}
dict for {name master} $after_cells {
    if {![dict exists $before_cells $name]} {
        lappend added "$name $master"
    } elseif {[dict get $before_cells $name] ne $master} {
        lappend resized "$name [dict get $before_cells $name] -> $master"
    }
}
dict for {name master} $before_cells {
    if {![dict exists $after_cells $name]} {
        lappend removed "$name $master"
    }
}

# ----------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------
set report [open $reports/${stage}_changes.rpt w]
puts $report [join [concat $before_lines $after_lines] \n]
puts $report "\nStation chains, sizes and the group's mean from its aim at SS / FF:"
foreach line $trimmed {
    puts $report "  $line"
}
puts $report [format "\n%d cells added, %d removed, %d resized" \
    [llength $added] [llength $removed] [llength $resized]]
puts $report "\nEnds under the margins:"
foreach line [concat $before_under $after_under] {
    puts $report "  $line"
}
foreach {title names} [list Added $added Removed $removed Resized $resized] {
    puts $report "\n$title:"
    foreach name [lsort $names] {
        puts $report "  $name"
    }
}
close $report
puts [format "%s: %d cells added, %d removed, %d resized" \
    $stage [llength $added] [llength $removed] [llength $resized]]

write_db $::env(OUTPUT)
