#!/usr/bin/env tclsh
# Seven-layer ASAP7 views, derived from the installed kit into build/tech.
# Usage: tclsh scripts/derive_tech.tcl FLOW_HOME OUT_DIR

lassign $argv flow_home out_dir
if {$flow_home eq "" || $out_dir eq ""} {
    puts stderr "usage: derive_tech.tcl FLOW_HOME OUT_DIR"
    exit 2
}
set kit [file normalize $flow_home/platforms/asap7]
set out [file normalize $out_dir]
set platform $out/asap7_m7

# Layers above M7, and every via that lands on one
set removed {V7 M8 V8 M9 V9 Pad}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc fail {message} {
    puts stderr "derive_tech: $message"
    exit 1
}

# Technology LEF

# LAYER, VIA and VIARULE blocks (unindented, so not the property definitions) are dropped when they are, or touch, a removed layer.
set kept {}
set block {}
set block_name ""
set block_drop 0
foreach line [split [read_text $kit/lef/asap7_tech_1x_201209.lef] "\n"] {
    if {$block_name eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set block_name $name
            set block [list $line]
            set block_drop [expr {$kind eq "LAYER" && $name in $removed}]
            continue
        }
        lappend kept $line
        continue
    }
    lappend block $line
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} {
        set block_drop 1
    }
    if {[regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
        if {!$block_drop} { lappend kept {*}$block }
        set block_name ""
    }
}
if {$block_name ne ""} { fail "unterminated block $block_name in the kit's technology LEF" }
set tech_lef $platform/lef/asap7_tech_m7.lef
write_text $tech_lef "[join $kept \n]\n"

set seen {}
foreach line $kept {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer in $removed} { lappend seen $layer }
}
if {[llength $seen]} { fail "layers left in $tech_lef: [lsort -unique $seen]" }
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    if {![regexp "\nLAYER $layer\\s*\n" "\n[join $kept \n]"]} { fail "layer $layer missing from $tech_lef" }
}

# GDS layer map and KLayout technology

set lyt [read_text $kit/KLayout/asap7.lyt]
if {![regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $lyt -> entries]} {
    fail "no LEF/DEF layer map in the kit's asap7.lyt"
}
set map_entries {}
set map_lines {}
foreach entry [split $entries ";"] {
    set entry [string trim $entry "' "]
    if {![regexp {^(\S+?)(?:\.(\S+))?\s*:\s*(\d+)/(\d+)$} $entry -> layer purpose number datatype]} {
        fail "layer map entry not understood: $entry"
    }
    if {$layer in $removed} continue
    lappend map_entries "'$entry'"
    # A label entry names the layer and purpose that it labels, after the key word NAME, as
    # KLayout's map files want it; written as a purpose of its layer, the pin names are lost.
    if {$purpose eq "LABEL"} {
        lappend map_lines [format "%-10s %-16s %4d %4d" NAME $layer/PIN $number $datatype]
        continue
    }
    set purpose [dict get {"" NET,SPNET,VIA PIN PIN,LEFPIN} $purpose]
    if {$layer in {BOUNDARY DIEAREA GATE COMP}} { set purpose ALL }
    lappend map_lines [format "%-10s %-16s %4d %4d" $layer $purpose $number $datatype]
}
write_text $out/asap7_m7.map "[join $map_lines \n]\n"

set kit_lef_files {<lef-files>./platforms/asap7/lef/asap7_tech_1x_201209.lef</lef-files>}
if {[string first $kit_lef_files $lyt] < 0} { fail "LEF list in the kit's asap7.lyt not found" }
regsub {(<lefdef>.*?<layer-map>)layer_map\(.*?\)(</layer-map>)} $lyt "\\1layer_map([join $map_entries {;}])\\2" lyt
set lyt [string map [list $kit_lef_files "<lef-files>$tech_lef</lef-files>"] $lyt]
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$platform/KLayout</base-path>" lyt
write_text $platform/KLayout/asap7.lyt $lyt

# Display properties: drop the removed layers' entries
set removed_numbers {75 80 85 90 95}
set lyp [read_text $kit/KLayout/asap7.lyp]
set pieces [regexp -all -inline -indices {<properties>.*?</properties>} $lyp]
foreach range [lreverse $pieces] {
    lassign $range first last
    if {[regexp {<source>(\d+)/} [string range $lyp $first $last] -> number] && $number in $removed_numbers} {
        set lyp [string replace $lyp $first $last]
    }
}
write_text $platform/KLayout/asap7.lyp $lyp

# RC, tracks and router layers

set rc {}
foreach line [split [read_text $kit/setRC.tcl] "\n"] {
    if {[regexp {set_layer_rc\s+-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $removed} continue
    lappend rc $line
}
write_text $platform/setRC.tcl [join $rc \n]

set tracks {}
foreach line [split [read_text $kit/openRoad/make_tracks.tcl] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed} continue
    lappend tracks $line
}
write_text $platform/openRoad/make_tracks.tcl [join $tracks \n]

write_text $platform/fastroute.tcl {set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
}

# Platform copy for ORFS: links to the kit, with the files above in place of its own

foreach entry [glob -directory $kit -tails *] {
    if {$entry in {config.mk lef KLayout openRoad setRC.tcl fastroute.tcl}} continue
    file delete $platform/$entry
    file link -symbolic $platform/$entry $kit/$entry
}
foreach path [glob -directory $kit/lef *.lef] {
    if {[file tail $path] eq "asap7_tech_1x_201209.lef"} continue
    file delete $platform/lef/[file tail $path]
    file link -symbolic $platform/lef/[file tail $path] $path
}
foreach path [glob -directory $kit/openRoad *] {
    if {[file tail $path] eq "make_tracks.tcl"} continue
    file delete $platform/openRoad/[file tail $path]
    file link -symbolic $platform/openRoad/[file tail $path] $path
}

set config [read_text $kit/config.mk]
foreach {pattern value} [list \
        TECH_LEF {$(PLATFORM_DIR)/lef/asap7_tech_m7.lef} \
        KLAYOUT_TECH_FILE {$(PLATFORM_DIR)/KLayout/asap7.lyt} \
        MAX_ROUTING_LAYER M7] {
    if {![regsub -line "^(export\\s+$pattern\\s*\\??=\\s*).*$" $config "\\1$value" config]} {
        fail "$pattern not set in the kit's config.mk"
    }
}
write_text $platform/config.mk $config

puts "derive_tech: $out (removed [join $removed {, }])"
