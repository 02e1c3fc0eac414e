# ============================================================================
# write_views.tcl  Timing view and abstract LEF of a partition
# ============================================================================
# One corner per session: with several corners loaded, the fast view would
# take the slow clock-to-output and hide hold misses at the top.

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
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
