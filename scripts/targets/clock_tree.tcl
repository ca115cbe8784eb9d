# ----------------------------------------------------------------------
# clock_tree.tcl              Flat clock skew and insertion delay
# ----------------------------------------------------------------------
set check_name clock_tree
source scripts/targets/verdict.tcl
source scripts/targets/flat_load.tcl

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------
set skew_limit       100
set core_insertion   600
set axi_insertion    715
set sram_clock_pins  32

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------
# Every flop and SRAM clock pin of a domain, in both levels. Clock gates
# are no sinks. Skew is taken between arrivals midway between early and
# late, as the port budgets count them, and insertion at the late one.
proc clock_sinks {clock} {
    set gates {}
    foreach cell [all_registers -clock $clock] {
        if {[string match ICG* [get_property $cell ref_name]]} {
            dict set gates [get_full_name $cell] 1
        }
    }
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![dict exists $gates [file dirname [get_full_name $pin]]]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc arrivals {pins} {
    set times {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            puts "$::check_name: no clock arrival at [get_full_name $pin]"
            return {}
        }
        lappend times [list [expr {($early + $late) / 2.0}] $late [get_full_name $pin]]
    }
    return $times
}

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------
set core_sinks [clock_sinks core_clk]
set srams [llength [lsearch -all [lmap pin $core_sinks {get_property [get_property $pin instance] ref_name}] fakeram*]]
puts "$check_name: core_clk reaches [llength $core_sinks] sinks, $srams of them SRAM clock pins"
target_equal sram_clock_pins_$corner $srams $sram_clock_pins

set times [arrivals $core_sinks]
if {[llength $times]} {
    set by_mid [lsort -real -index 0 $times]
    set earliest [lindex $by_mid 0]
    set latest [lindex $by_mid end]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "%s: core_clk midway arrival %.1f ps at %s to %.1f ps at %s" $check_name \
        [lindex $earliest 0] [lindex $earliest 2] [lindex $latest 0] [lindex $latest 2]]
    target_at_most core_skew_$corner $skew $skew_limit
    set late [lindex [lsort -real -index 1 $times] end]
    puts [format "%s: core_clk latest arrival at %s" $check_name [lindex $late 2]]
    target_at_most core_insertion_$corner [lindex $late 1] $core_insertion
} else {
    target_unmeasured core_skew_$corner "<=$skew_limit" "clock arrivals missing"
    target_unmeasured core_insertion_$corner "<=$core_insertion" "clock arrivals missing"
}

# ----------------------------------------------------------------------
# AXI clock
# ----------------------------------------------------------------------
set times [arrivals [clock_sinks axi_clk]]
if {[llength $times]} {
    set late [lindex [lsort -real -index 1 $times] end]
    puts [format "%s: axi_clk reaches %d sinks, latest at %s" $check_name [llength $times] [lindex $late 2]]
    target_at_most axi_insertion_$corner [lindex $late 1] $axi_insertion
} else {
    target_unmeasured axi_insertion_$corner "<=$axi_insertion" "clock arrivals missing"
}

finish_targets
