# clock gate copies by location
# The registers behind each sequence-table gate lie interleaved with the other entries' across
# the read multiplexer's bit slices, and those behind the rotator gates along the whole band, so
# one gate per enable needs several tree levels behind it. Each gate gets one copy per cluster of
# its registers instead, on the same enable and test enable, placed at the cluster's centroid.

# clusters of at most $limit registers, split along the longer side into groups of whole shares
proc gate_clusters {items limit span} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= $limit && $width + $height <= $span} { return [list $items] }
    if {$count < 2} { return [list $items] }
    set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
    set left [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    concat [gate_clusters [lrange $sorted 0 [expr {$left - 1}]] $limit $span] \
        [gate_clusters [lrange $sorted $left end] $limit $span]
}

proc copy_clock_gates {limit span} {
    set block [ord::get_db_block]
    set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    set copies 0
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set items {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
        if {[llength $items] == 0} continue
        set flat [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
        set index 0
        foreach cluster [gate_clusters $items $limit [expr {$span * 1000}]] {
            set sum_x 0
            set sum_y 0
            foreach item $cluster {
                incr sum_x [lindex $item 0]
                incr sum_y [lindex $item 1]
            }
            set x [expr {$sum_x / [llength $cluster]}]
            set y [expr {$sum_y / [llength $cluster]}]
            if {$index == 0} {
                set copy $gate
                $copy swapMaster $gate_master
            } else {
                set copy [odb::dbInst_create $block $gate_master gate_copy_${index}_$flat]
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block gated_copy_${index}_$flat]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach item $cluster {
                    set iterm [lindex $item 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
            $copy setPlacementStatus PLACED
            incr index
        }
    }
    puts "gate copies: [llength $gates] gates, $copies copies of at most $limit registers within $span um"
}
