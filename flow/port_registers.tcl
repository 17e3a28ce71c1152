# Registers on port paths
# A register is a port register when it captures from an input port or launches to an output
# port through logic alone. The scan ports and test_mode are left out: the chains' first and
# last flops reach them only in shift mode. Returns a dict keyed by the registers' names.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match {scan_*} [get_name $port]] && [get_name $port] ne "test_mode"} { lappend inputs $port }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match {scan_out*} [get_name $port]]} { lappend outputs $port }
    }
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    return $registers
}
