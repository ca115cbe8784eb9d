# ----------------------------------------------------------------------
# enable_timing.tcl           Scan enable paths in the shift mode
# ----------------------------------------------------------------------
# Reads a sign-off run's layout and parasitics for one corner, with the
# shift mode's constraints, and reports the ends that scan_en reaches:
# scan flops, clock gates and partition pins, with their worst slack.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
set ends  {}
set worst {}

# Every timed end of a path from scan_en, by kind of cell and pin
set kinds {}
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -from [get_ports scan_en] \
        -group_path_count 10000000 -endpoint_path_count 1]
    foreach path $paths {
        set pin  [get_property $path endpoint]
        set cell [get_property [get_property $pin instance] ref_name]
        set kind "[regsub {(x[0-9p]+)?_ASAP7.*$} $cell ""]/[get_property $pin lib_pin_name]"
        set slack [get_property $path slack]
        dict set ends $kind $check [get_full_name $pin] 1
        if {![dict exists $worst $kind $check] || $slack < [lindex [dict get $worst $kind $check] 0]} {
            dict set worst $kind $check [list $slack [get_full_name $pin]]
        }
    }
}

if {![dict size $ends]} {
    error "enable_timing: no timed path starts at scan_en"
}

# Scan flop and clock gate enables that no timed path reaches
set reached {}
dict for {kind checks} $ends {
    dict for {check pins} $checks {
        foreach pin [dict keys $pins] {
            dict set reached $pin 1
        }
    }
}
set missed 0
foreach pin [get_pins -hierarchical */SE] {
    if {![dict exists $reached [get_full_name $pin]]} {
        puts "ENABLE $corner untimed [get_full_name $pin]"
        incr missed
    }
}

dict for {kind checks} $ends {
    foreach check {setup hold} {
        if {![dict exists $checks $check]} {
            puts [format "ENABLE %s %-14s %-5s no timed end" $corner $kind $check]
            incr missed
            continue
        }
        lassign [dict get $worst $kind $check] slack pin
        puts [format "ENABLE %s %-14s %-5s %6d ends, worst %8.1f ps at %s" $corner $kind $check \
            [dict size [dict get $checks $check]] $slack $pin]
    }
}
puts "ENABLE $corner $missed enables or checks without a timed path"
if {$missed} {
    exit 1
}
