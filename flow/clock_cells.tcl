# Clock cells held out of repair
# repair_timing takes the clock network's cells among those it may swap to a faster threshold
# voltage. After run r19's tree the setup repair had swapped the clock mux, the clock port's
# buffer and nine buffers of one branch (clkbuf_1_0_0 down to level 5) from LVT to SLVT,
# where the tree stage had built all of them in LVT. The registers and gates on that branch then
# arrive earlier than on the others: on r19's routed extraction at SS thread 5's instruction
# buffer head gate, on the fast branch, took its clock at 295.8 ps while the gate clone that
# launches its enable path took it at 392.7 ps, and the enable missed setup by 59.0 ps. So the
# cells that drive a clock net get their masters back after each repair after the tree, and
# the tree's skew stays the builder's.

# Instances that drive a clock net: the tree's buffers, the clock gates and their clones, the
# clock mux and the port buffers
proc clock_cells {} {
    set cells {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend cells [$iterm getInst] }
        }
    }
    return [lsort -unique $cells]
}

# Runs body, then swaps every clock cell whose master the body changed back to the master it
# had before. Marking the cells do-not-touch instead stopped the repair with ODB-0370, since
# buffering a gate's enable net disconnects the gate's pin. The callers legalize afterwards.
proc with_clock_cells_fixed {body} {
    set cells [clock_cells]
    if {![llength $cells]} {
        utl::error FLW 124 "no cell drives a clock net, so none can be held out of repair"
    }
    set masters {}
    foreach inst $cells { dict set masters [$inst getName] [$inst getMaster] }
    catch {uplevel 1 $body} result options
    set block [ord::get_db_block]
    set restored 0
    dict for {name master} $masters {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr restored
        }
    }
    utl::info FLW 125 "$restored of [llength $cells] clock cells swapped back to their masters"
    return -options $options $result
}
