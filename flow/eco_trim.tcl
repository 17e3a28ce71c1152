# Third ECO round: macro clocks and slow nets on the second round's routed extraction
# The first round delays a macro's clock at most macro_late_limit (10 ps) past the register mean.
# On run r22 that left thread 0's even macro 4.6 ps past the mean with -11.2 ps on its write data
# and 168 ps on its reads, while the other eleven macros lay between 2 ps before and 36 ps after
# the mean. Here a macro whose write inputs still miss setup gets more delay, a buffer at a time,
# until it has what it wants or reaches the latest clock arrival of any macro. Each net with a
# pin over the slew limit on the extraction then gets a stronger driver of the same function and
# threshold, one size at a time, while the extraction still shows a pin over. The fast corner's
# hold step (flow/eco.tcl) and the split step's guides (flow/eco_split.tcl) follow in the same
# folder.

source flow/common.tcl
source flow/clock_cells.tcl
if {![info exists ::env(FLOW_DIR)]} {
    utl::error FLW 140 "FLOW_DIR must name the third round's folder"
}
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports $flow_dir/pictures
set start_time [clock seconds]

read_libraries
read_db $flow_dir/eco_input.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_dont_use $dont_use_cells
set_dont_use $repair_vt_cells
set_layer_parasitics
source $platform_dir/fastroute.tcl
source flow/route_layers.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# New nets are estimated and every routed one takes the extraction.
proc annotate {} {
    estimate_parasitics -placement
    read_spef $::flow_dir/route.spef
}
annotate
read_constraints $sdc_file

proc sta_name {name} { return [string map {\\ {}} $name] }

proc mid_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Worst setup slack of a macro's data inputs and of its outputs, in ps
proc macro_timing {inst} {
    set cell [get_cells [sta_name [$inst getName]]]
    set write 1e9
    set read 1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock] != 1} {
            set write [expr {min($write, $slack)}]
        } elseif {[get_property $pin direction] eq "output"} {
            set read [expr {min($read, $slack)}]
        }
    }
    set arrival [mid_arrival [get_pins [sta_name [$inst getName]]/clk]]
    return [list $write $read $arrival]
}

# One more buffer between a macro's clock pin and its driver, on two new nets
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc add_clock_delay {inst count} {
    set block [ord::get_db_block]
    set clock_pin [$inst findITerm clk]
    set old_net [$clock_pin getNet]
    set driver ""
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        utl::error FLW 141 "[$inst getName]/clk has no driver"
    }
    set base trim3_[string map {. _ [ {} ] {} \\ {}} [$inst getName]]_$count
    set buffer [odb::dbInst_create $block $::delay_master $base]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    $driver disconnect
    $clock_pin disconnect
    odb::dbNet_destroy $old_net
    set input_net [odb::dbNet_create $block ${base}_in]
    set output_net [odb::dbNet_create $block ${base}_out]
    foreach net [list $input_net $output_net] { $net setSigType CLOCK }
    $driver connect $input_net
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $clock_pin connect $output_net
    return $buffer
}

# Macro clocks
set changed {}
set latest -1e9
foreach inst [macros] {
    set latest [expr {max($latest, [lindex [macro_timing $inst] 2])}]
}
set delay_limit 6
foreach inst [macros] {
    lassign [macro_timing $inst] write read start
    set wanted [expr {min($::setup_margin - $write, ($read - $write) / 2.0, $latest - $start)}]
    if {$write >= $::setup_margin || $wanted < 3.0} continue
    utl::info FLW 142 [format "%s/clk at %.1f ps (latest macro %.1f), write slack %.1f, read slack %.1f ps, %.1f ps wanted" \
        [sta_name [$inst getName]] $start $latest $write $read $wanted]
    set count 0
    set arrival $start
    while {$arrival - $start < $wanted && $count < $delay_limit} {
        incr count
        set buffer [add_clock_delay $inst $count]
        dict set changed [$buffer getName] $buffer
        annotate
        set before $arrival
        lassign [macro_timing $inst] write read arrival
        if {$arrival - $before < 1.0} {
            utl::warn FLW 143 [format "%s/clk: buffer %d added %.1f ps, so no more are added" \
                [sta_name [$inst getName]] $count [expr {$arrival - $before}]]
            break
        }
    }
    utl::info FLW 144 [format "%s/clk now at %.1f ps after %d buffers, write slack %.1f, read slack %.1f ps" \
        [sta_name [$inst getName]] $arrival $count $write $read]
}

# Nets over the slew limit, by name
proc slew_nets {} {
    set block [ord::get_db_block]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set report [utl::teeStringEnd]
    set nets {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $report] {
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin eq ""} {
            utl::error FLW 149 "slew report names pin $pin, which timing cannot find"
        }
        set net [get_nets -of_objects $sta_pin]
        dict set nets [get_full_name $net] 1
    }
    return [dict keys $nets]
}

# Larger drives of a master's function and threshold, weakest first
proc stronger_masters {master} {
    if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function drive fast threshold]} {
        return {}
    }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} [$candidate getName] -> f d x t]} continue
            if {$f ne $function || $t ne $threshold || $d <= $drive} continue
            set excluded 0
            foreach pattern [concat $::dont_use_cells $::repair_vt_cells] {
                if {[string match $pattern [$candidate getName]]} { set excluded 1 }
            }
            if {$excluded} continue
            lappend found [list $d [$candidate getName]]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set slow [slew_nets]
utl::info FLW 145 "[llength $slow] nets over the slew limit: $slow"
foreach name $slow {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 146 "slew report names net $name, which is not in the database"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
        utl::warn FLW 147 "$name has no cell driver or is a clock net, left alone"
        continue
    }
    set from [[$driver getMaster] getName]
    foreach master [lrange [stronger_masters [$driver getMaster]] 0 2] {
        replace_cell [sta_name [$driver getName]] $master
        if {[lsearch -exact [slew_nets] $name] < 0} break
    }
    dict set changed [$driver getName] $driver
    utl::info FLW 148 [format "%s: driver %s from %s to %s" $name [$driver getName] $from [[$driver getMaster] getName]]
}
set slow_after [slew_nets]

# Legalization moves only the new and resized cells; fill comes out first and goes back after.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set fill_cells {}
foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_L DECAPx${size}_ASAP7_75t_SL
}
lappend fill_cells FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells

annotate
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
finish_stage eco_clock
set figures [format "eco_trim setup WNS %7.1f TNS %9.1f ps (slow, extracted, new nets estimated)  slew nets %d before, %d after  cells changed %d  %d s" \
    $wns $tns [llength $slow] [llength $slow_after] [dict size $changed] [expr {[clock seconds] - $start_time}]]
puts $figures
set channel [open $flow_dir/reports/figures.txt a]
puts $channel $figures
close $channel
