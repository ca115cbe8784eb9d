# ----------------------------------------------------------------------
# scan_swap.tcl               Flops replaced by their scan twins
# ----------------------------------------------------------------------
source flow/common/load.tcl

# ----------------------------------------------------------------------
# Nets for the scan pins
# ----------------------------------------------------------------------
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
    error "scan_swap: no port scan_en"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en connect $scan_en_net
}

# Scan inputs are tied low until the chains are stitched after placement
set tie     [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------
# DFFHQNx1 to x3 become SDFHx1 to x3 of the same threshold. Both hold the
# complement of D, so the netlist keeps its polarity. Any other flop is
# refused unless it is kept off the chains.
set swapped  0
set kept     0
set refused  {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[matches_any $name $scan_exclude]} {
        incr kept
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            lappend refused "$name ($master)"
        }
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en_net
    [$scan findITerm SI] connect $tie_net
    incr swapped
}
if {[llength $refused]} {
    error "scan_swap: flops without a scan twin: [lrange $refused 0 19]"
}

global_connect

puts "scan_swap: $swapped flops swapped, $kept kept off the chains"

write_db $::env(OUTPUT)
