# ============================================================================
# write_views.tcl  Timing view and abstract LEF of a partition
# ============================================================================

# One corner per session, because with several corners loaded the fast view
# would take the slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set tag    [dict get {slow SS typ TT fast FF} $corner]
set libs   $::env(PLATFORM_DIR)/lib/NLDM

# Liberty of the corner
foreach path [lsort [glob $libs/*_LVT_${tag}_*.lib* $libs/*_SLVT_${tag}_*.lib*]] {
    if {![string match *FAKE* $path]} {
        read_liberty $path
    }
}
read_liberty $libs/fakeram_32x46.lib

# The partitions' views of the corner, for the top
if {[info exists ::env(VIEW_LIBS)]} {
    foreach path $::env(VIEW_LIBS) {
        read_liberty $path
    }
}

read_db $::env(VIEW_ODB)

# Parasitics
# A final database comes with the flow's extraction and a built tree. A
# clock tree database is estimated with its tree, and a placed one with
# ideal clocks. VIEW_SPEF names the SPEF of the corner instead, and must
# exist.
set spef [file rootname $::env(VIEW_ODB)].spef
if {[info exists ::env(VIEW_SPEF)]} {
    set spef $::env(VIEW_SPEF)
    if {![file readable $spef]} {
        error "write_views: no SPEF '$spef'"
    }
}
if {[file exists $spef]} {
    read_spef $spef
    set ::clock_tree_built 1
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    if {[string match 4_* [file tail $::env(VIEW_ODB)]]} {
        set ::clock_tree_built 1
    }
}

# The view is written from the SDC without set_driving_cell, because
# write_timing_model counts the clock port's driver into every arc.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell.*$} $text {} text
set work $::env(VIEW_DIR)
if {[info exists ::env(VIEW_WORK)]} {
    set work $::env(VIEW_WORK)
}
set stripped $work/$::env(DESIGN_NAME)_$corner.sdc
set file [open $stripped w]
puts $file $text
close $file
read_sdc $stripped
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
# The abstract is written once, with the slow view
if {$corner ne "slow"} {
    exit
}

# Abstract
set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

# The abstract's obstructions fill the bounding box. An L-shaped die (the
# top) leaves its notch to the neighbouring block, so each obstruction is
# cut to the die polygon, taken as horizontal slabs between its vertices.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
set vertices {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend vertices [list [$point getX] [$point getY]]
}
set levels [lsort -integer -unique [lmap vertex $vertices {lindex $vertex 1}]]
if {[llength $levels] > 2} {
    set slabs {}
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set crossings {}
        foreach a $vertices b [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
            lassign $a ax ay
            lassign $b bx by
            if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} {
                lappend crossings $ax
            }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend slabs [list $left $low $right $high]
        }
    }

    set file [open $lef]
    set lines [split [read $file] "\n"]
    close $file
    set output {}
    set in_obstruction 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        }
        if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            foreach slab $slabs {
                lassign [lmap value $slab {expr {$value / double($dbu)}}] sx0 sy0 sx1 sy1
                set cx0 [expr {max($x0, $sx0)}]
                set cy0 [expr {max($y0, $sy0)}]
                set cx1 [expr {min($x1, $sx1)}]
                set cy1 [expr {min($y1, $sy1)}]
                if {$cx1 > $cx0 && $cy1 > $cy0} {
                    lappend output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $cx0 $cy0 $cx1 $cy1]
                }
            }
            continue
        }
        lappend output $line
    }
    set file [open $lef w]
    puts -nonewline $file [join $output "\n"]
    close $file
    puts "write_views: obstructions cut to the die polygon's [llength $slabs] slabs"
}
