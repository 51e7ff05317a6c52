# trial route of the turned memories' pins alone, on the database that the route stage starts
# from: every net without a pin on a turned memory is taken off a copy, the rest are routed in
# full, and each connected pin must have wire on it
source flow/setup.tcl
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]

# turned memories and the nets on their pins
set turned {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} { lappend turned $inst }
}
if {![llength $turned]} { error "turned pins: no turned memory in [file tail $::env(TRIAL_DB)]" }
set kept {}
foreach inst $turned {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set kept [$net getName] 1 }
    }
}
# a copy only: the trial may free what the flow holds
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $kept [$net getName]]} continue
    odb::dbNet_destroy $net
    incr removed
}
puts "turned pins: [dict size $kept] nets on [llength $turned] turned memories kept, $removed others taken off"

if {![info exists ::env(TRIAL_NO_ROUTE)]} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    global_route -congestion_iterations 50
    detailed_route -output_drc $::env(TRIAL_OUT).drc -verbose 0
}

# wire on the pin: a routed segment of the net that overlaps the pin's shape
proc reached {iterm} {
    set wire [[$iterm getNet] getWire]
    if {$wire eq "NULL"} { return 0 }
    set pin [$iterm getBBox]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::new_dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        if {[$shape xMax] >= [$pin xMin] && [$shape xMin] <= [$pin xMax] && [$shape yMax] >= [$pin yMin] && [$shape yMin] <= [$pin yMax]} {
            return 1
        }
    }
    return 0
}

set out [open $::env(TRIAL_OUT) w]
set missed 0
foreach inst $turned {
    set pins 0
    set hit 0
    set layers {}
    set lost {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        # an output that nothing reads has no wire to carry
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr pins
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        dict incr layers [[$box getTechLayer] getName]
        if {[reached $iterm]} { incr hit } else { lappend lost [[$iterm getMTerm] getName] }
    }
    incr missed [expr {$pins - $hit}]
    puts $out [format "turned %-24s %-6s pins %3d reached %3d (%s)%s" [$inst getName] [$inst getOrient] $pins $hit \
        [join [lmap {layer count} $layers { string cat $layer " " $count }] ", "] \
        [expr {[llength $lost] ? " missed [join [lrange $lost 0 7] { }]" : ""}]]
}
set violations 0
if {[file exists $::env(TRIAL_OUT).drc]} {
    set file [open $::env(TRIAL_OUT).drc]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type} $text]
    if {!$violations && [string trim $text] ne ""} { error "turned pins: unread lines in $::env(TRIAL_OUT).drc" }
}
puts $out "turned pins: $missed pins without wire, $violations routing violations"
close $out
puts [read [open $::env(TRIAL_OUT)]]
if {$missed || $violations} { error "turned pins: $missed pins without wire, $violations routing violations" }
