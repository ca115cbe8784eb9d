# ----------------------------------------------------------------------
# logic_removed.tcl           Partition with its standard cells removed
# ----------------------------------------------------------------------
# Only SRAMs, taps and fill stay, far below the utilization of the plan
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        odb::dbInst_destroy $inst
    }
}
