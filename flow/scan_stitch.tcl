source flow/setup.tcl
read_db $::build/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8

# clock trees, in chain order: each root mux picks scan_clk in shift
source flow/clock_procs.tcl
set tree_roots [lmap clock {hclk core half} {[clock_mux $clock] getName}]

# the root mux behind a clock pin, through buffers, inverters and clock gates
proc tree_of {iterm} {
    global tree_roots
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set index [lsearch -exact $tree_roots [$inst getName]]
        if {$index >= 0} { return $index }
        set next NULL
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set next $candidate; break }
        }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

# scan flops by tree
set flops [lrepeat [llength $tree_roots] {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    set tree [tree_of [$inst findITerm CLK]]
    if {$tree eq ""} { error "scan flop [$inst getName] hangs on no clock root" }
    lset flops $tree [concat [lindex $flops $tree] [list $inst]]
}

# order by place: columns 100 um wide from west to east, up and down in turn
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / 100000)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set ordered {}
foreach tree_flops $flops {
    set ordered [concat $ordered [serpentine $tree_flops]]
}

# cut into chains of equal length
set total [llength $ordered]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend chains [lrange $ordered $first $last]
}

# a chain must not end on a synchronizer's first stage: the scan output would carry a value that
# may still be settling
proc first_stage {inst} { string match *.stage1* [$inst getName] }
set fixed {}
foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    set swap $end
    while {$swap > 0 && [first_stage [lindex $chain $swap]]} { incr swap -1 }
    if {$swap != $end} {
        set last [lindex $chain $end]
        lset chain $end [lindex $chain $swap]
        lset chain $swap $last
    }
    lappend fixed $chain
}
set chains $fixed

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $q connect $net
    }
    return $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net ne "NULL"} { error "net $name exists" }
    odb::dbNet_create $block $name
}

# head of a chain: the port, or the buffer that the port already drives
proc head_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *__buf_* [[$inst getMaster] getName]]} {
            set out [$inst findITerm X]
            if {[$out getNet] eq "NULL"} { $out connect [new_net ${port}_buffered] }
            return [$out getNet]
        }
    }
    return $net
}

proc remove_if_idle {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} return
    }
    odb::dbInst_destroy $inst
}

# a net left with its driver alone goes, and so does a tie cell that drove only it
proc drop_if_unread {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > ($driver ne "NULL" ? 1 : 0)} return
    if {$driver ne "NULL"} {
        $driver disconnect
        if {[string match *__conb_* [[[$driver getInst] getMaster] getName]]} { remove_if_idle [$driver getInst] }
    }
    odb::dbNet_destroy $net
}

# tail of a chain: the port's output buffer takes the last flop, else the port itself does
proc connect_tail {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    if {$driver ne "NULL" && [string match *__buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        drop_if_unread $old
    } else {
        $bterm disconnect
        $bterm connect $net
        drop_if_unread $port_net
    }
}

# stitch, with a lockup latch where a chain passes from one tree to the next; the latch opens
# while the launching clock is low, which gives the later tree half a period of hold
set lockups 0
set chain_file [open $::build/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [head_net scan_in\[$chain\]]
    set previous_tree ""
    set previous ""
    set members {}
    foreach inst [lindex $chains $chain] {
        set tree [tree_of [$inst findITerm CLK]]
        if {$previous_tree ne "" && $tree != $previous_tree} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_${chain}_$lockups]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set net [new_net scan_lockup_${chain}_${lockups}_q]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            lappend members [$latch getName]
            incr lockups
        }
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $net
        set net [output_net $inst]
        set previous_tree $tree
        set previous $inst
        lappend members [$inst getName]
    }
    connect_tail scan_out\[$chain\] $net
    puts $chain_file "chain $chain [llength $members] [join $members { }]"
}
close $chain_file
puts "scan: [llength $ordered] flops in $chain_count chains, $lockups lockup latches"

global_connect
save_stage 3_2_scan_stitch
