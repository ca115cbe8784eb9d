# ----------------------------------------------------------------------
# slvt_swap.tcl               Top, u_slice2 and u_slice3 swapped to SLVT
# ----------------------------------------------------------------------
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
    if {[string match u_slice0/* [get_full_name $cell]] || [string match u_slice1/* [get_full_name $cell]]} {
        continue
    }
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} twin]} continue
    set twin_cell [get_lib_cells -quiet */$twin]
    if {[llength $twin_cell]} {
        replace_cell $cell $twin_cell
    }
}
