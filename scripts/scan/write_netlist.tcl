# ----------------------------------------------------------------------
# write_netlist.tcl           Final netlist and its traced scan chains
# ----------------------------------------------------------------------
read_db $::env(INPUT)
set block  [ord::get_db_block]
set folder [file dirname $::env(OUTPUT)]

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUTPUT)

# ----------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Scan loads of a net, through buffers and inverters, each with the
# parity of the inverters on the way
proc scan_loads {net} {
    set loads {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend loads [list port $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set cell [[$inst getMaster] getName]
            if {$pin eq "SI" && [string match SDF* $cell]} {
                lappend loads [list flop $iterm $parity]
            } elseif {[string match scan_in* $pin]} {
                lappend loads [list partition $iterm $parity]
            } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$parity ^ [string match INV* $cell]}]]
                }
            }
        }
    }
    return $loads
}

# The port at the root of a clock net, through buffers and clock gates
proc clock_root {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return none
}

proc bit_index {name} {
    if {![regexp {\[(\d+)\]$} $name -> index]} {
        error "write_netlist: no bit index in $name"
    }
    return $index
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
# One line a chain for the checker, and the flops of each chain in
# shift order for the spoiled netlist of the tests
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend scan_inputs [list [bit_index [$bterm getName]] $bterm]
    }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
set chain_count [llength $scan_inputs]

set summary [open $folder/chains.txt w]
set order   [open $folder/chain_flops.txt w]
set axi_mask 0
foreach item $scan_inputs {
    lassign $item chain bterm
    set net        [$bterm getNet]
    set flops      0
    set inverters  0
    set clocks     {}
    set partitions {}
    set problem    ""
    set end        ""

    while {$problem eq "" && $end eq ""} {
        if {$net eq "NULL"} {
            set problem "unconnected after $flops flops"
            break
        }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads after $flops flops"
            break
        }
        lassign [lindex $loads 0] kind object parity
        incr inverters $parity
        switch $kind {
            port {
                set end [bit_index [$object getName]]
            }
            flop {
                set inst [$object getInst]
                puts $order "$chain $flops [plain_name [$inst getName]]"
                incr flops
                set clock [clock_root [[$inst findITerm CLK] getNet]]
                if {$clock ni $clocks} {
                    lappend clocks $clock
                }
                set net [[$inst findITerm QN] getNet]
            }
            partition {
                set inst  [$object getInst]
                set index [bit_index [[$object getMTerm] getName]]
                lappend partitions "[[$inst getMaster] getName]:[plain_name [$inst getName]]:$index"
                set clock [clock_root [[$inst findITerm clk] getNet]]
                if {$clock ni $clocks} {
                    lappend clocks $clock
                }
                set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            }
        }
        if {$flops > 100000} {
            set problem "loop after $flops flops"
        }
    }

    if {$problem ne ""} {
        puts $summary "chain $chain broken $problem"
        continue
    }
    if {$clocks eq "axi_clk"} {
        set axi_mask [expr {$axi_mask | (1 << $chain)}]
    }
    puts $summary [format "chain %d flops %d inverters %d clock %s end %d partitions %s" \
        $chain $flops $inverters [expr {[llength $clocks] ? [join [lsort $clocks] ,] : "none"}] $end \
        [expr {[llength $partitions] ? [join $partitions ,] : "-"}]]
}
close $summary
close $order

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------
# A gate that clocks only an SRAM is not seen by the shift, so the test
# enable of every gate is traced back to scan_en here, through buffers
# and pairs of inverters
proc driving_port {net} {
    set parity 0
    for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$parity ? "inverted [$bterm getName]" : [$bterm getName]}]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $cell]} {
                return [plain_name [$inst getName]]
            }
            set parity [expr {$parity ^ [string match INV* $cell]}]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return none
}

set gates     0
set on_enable 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set source [driving_port [[$inst findITerm SE] getNet]]
    if {$source eq "scan_en"} {
        incr on_enable
    } else {
        puts "write_netlist: [plain_name [$inst getName]] takes SE from $source"
    }
}
set summary [open $folder/chains.txt a]
puts $summary "clock_gates $gates scan_en $on_enable"
close $summary

# ----------------------------------------------------------------------
# Bench hookup
# ----------------------------------------------------------------------
# The bench takes the chain count and the chains of the AXI clock from
# here, and ties every other input of the level low
set params [open $folder/params.svh w]
puts $params "localparam int CHAINS = $chain_count;"
puts $params [format "localparam logic \[CHAINS-1:0\] AXI_CHAINS = %d'h%llx;" $chain_count $axi_mask]
close $params

set inputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [regsub {\[\d+\]$} [$bterm getName] ""]
    if {$name ni $inputs} {
        lappend inputs $name
    }
}
set connections {}
foreach name [lsort $inputs] {
    switch $name {
        clk     { lappend connections ".clk(core_clock)" }
        axi_clk { lappend connections ".axi_clk(axi_clock)" }
        scan_en { lappend connections ".scan_en(1'b1)" }
        scan_in { lappend connections ".scan_in(scan_in)" }
        default { lappend connections ".$name\('0)" }
    }
}
lappend connections ".scan_out(scan_out)"
set hookup [open $folder/dut.svh w]
puts $hookup "[$block getName] dut (\n    [join $connections ",\n    "]\n);"
close $hookup

puts "write_netlist: $chain_count chains, AXI mask [format %llx $axi_mask]"
