# Opening shared by the project's timing readers: the flow's procedures, one corner's libraries
# (CORNER=SS|FF|TT, SS by default) and the database named by CHECK_DB, with its clocks taken as
# built. Returns the corner.

source flow/common.tcl

proc read_corner_database {} {
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
    if {$corner ni {SS FF TT}} {
        utl::error FLW 90 "CORNER must be SS, FF or TT"
    }
    read_libraries $corner
    if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
        utl::error FLW 91 "CHECK_DB must name a database with a clock tree"
    }
    read_db $::env(CHECK_DB)
    set ::clock_tree_built 1
    return $corner
}

# Wire parasitics: the extraction named by SPEF, or placement estimates
proc read_corner_parasitics {} {
    set_layer_parasitics
    if {[info exists ::env(SPEF)]} {
        read_spef $::env(SPEF)
    } else {
        estimate_parasitics -placement
    }
}
