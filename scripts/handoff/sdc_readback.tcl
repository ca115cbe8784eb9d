# ----------------------------------------------------------------------
# sdc_readback.tcl            Hand-off SDC against its reference slacks
# ----------------------------------------------------------------------
source scripts/handoff/sdc_checks.tcl

set sdc       $::env(HANDOFF_SDC)
set name      [file tail $sdc]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.5}]

# A spoiled copy of the file, for the check's own test
if {[info exists ::env(SPOIL)] && $::env(SPOIL) ne ""} {
    set stream [open $sdc]
    set sdc_text [read $stream]
    close $stream
    source $::env(SPOIL)
    set sdc [file join $::env(WORK) spoiled_$name]
    set stream [open $sdc w]
    puts -nonewline $stream $sdc_text
    close $stream
}

set counts [plain_sdc_check $sdc]
puts "sdc_readback: $name is plain SDC"

# ----------------------------------------------------------------------
# New session
# ----------------------------------------------------------------------
# Hand-off netlist and parasitics, with the SDC alone. The recovery,
# removal and gating checks are the timer's settings, as in the sign-off.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF)

read_sdc $sdc
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
set reference {}
set stream [open $::env(REFERENCE)]
foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} {
        dict set reference {*}$line
    }
}
close $stream

set measured [worst_slacks]
set failed 0
puts [format "sdc_readback: %-28s %-13s %10s %10s %8s" $name item "hand-off" reference difference]
foreach item {setup output_setup hold output_hold} {
    set have [dict exists $measured $item]
    set want [dict exists $reference $item]
    if {!$have || !$want} {
        set missing [expr {$have ? "reference" : "hand-off session"}]
        puts [format "sdc_readback: %-28s %-13s no slack in the %s" $name $item $missing]
        set failed 1
        continue
    }
    set slack [dict get $measured $item]
    set wanted [dict get $reference $item]
    set difference [expr {$slack - $wanted}]
    set verdict ok
    if {abs($difference) > $tolerance} {
        set verdict "differs by more than $tolerance ps"
        set failed 1
    }
    puts [format "sdc_readback: %-28s %-13s %10.2f %10.2f %+8.2f %s" $name $item $slack $wanted $difference $verdict]
}

if {$failed} {
    puts "sdc_readback: $name FAIL"
    exit 1
}
puts "sdc_readback: $name PASS"
