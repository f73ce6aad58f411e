proc box_um {box} {
    set dbu [[ord::get_db_block] getDefUnits]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# Each channel lies between the pin edges of a facing pair: the MY macro on its west, the R0 one on its east.
set channels {}
foreach {key west} [find_macros field] {
    if {[$west getOrient] ne "MY"} continue
    lassign $key group bank
    set east [dict get [find_macros field] "$group [expr {$bank + 1}]"]
    lassign [box_um [$west getBBox]] -> y0 x0 y1
    lassign [box_um [$east getBBox]] x1
    lappend channels [list "g${group} k${bank}-k[expr {$bank + 1}]" $x0 $y0 $x1 $y1]
}

# Congestion markers of the global router, as boxes in microns. A clean route writes no report.
set markers {}
if {!$routed_clean} {
    if {![file exists $congestion_file]} { error "the global route overflowed but wrote no $congestion_file" }
    set text [read [set handle [open $congestion_file]]]
    close $handle
    foreach {match x0 y0 x1 y1} [regexp -all -inline {\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
        lappend markers [list $x0 $y0 $x1 $y1]
    }
}

set file [open $channel_report w]
puts $file [expr {$routed_clean ? "global route: no overflow anywhere" : "global route: overflow, markers counted per channel"}]
puts $file [format "%-14s %8s %8s %10s %12s %10s" channel width_um area_um2 cells_um2 utilization overflow]
foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [box_um [$inst getBBox]] ix0 iy0 ix1 iy1
        set cx [expr {($ix0 + $ix1) / 2}]
        set cy [expr {($iy0 + $iy1) / 2}]
        if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
        set cell_area [expr {$cell_area + ($ix1 - $ix0) * ($iy1 - $iy0)}]
    }
    set overflow 0
    foreach marker $markers {
        lassign $marker mx0 my0 mx1 my1
        if {$mx1 > $x0 && $mx0 < $x1 && $my1 > $y0 && $my0 < $y1} { incr overflow }
    }
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set line [format "%-14s %8.2f %8.1f %10.1f %11.1f%% %10d" $name [expr {$x1 - $x0}] $area $cell_area \
        [expr {100 * $cell_area / $area}] $overflow]
    puts $file $line
    puts "CHANNEL $line"
}
close $file
