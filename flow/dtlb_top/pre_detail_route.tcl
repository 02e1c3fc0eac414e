# ============================================================================
# pre_detail_route.tcl  The partitions' delivered abstracts for detailed routing
# ============================================================================

# Placement, the tree and global routing read the route views, which leave
# out the partitions' M5 obstruction (config.mk). From detailed routing on,
# the masters carry every obstruction of the abstract that each partition
# delivers (PARTITION_DELIVERED_LEFS), so that the detailed router, the
# timing ECO and the final database work on the delivered abstracts. The
# obstructions that a master lacks are read from the delivered LEF and
# added to it. A master that then differs from the delivered list, or a
# line of the list that is not read, stops the stage.

set db   [ord::get_db]
set tech [$db getTech]
set dbu  [$tech getDbUnitsPerMicron]

# Obstruction boxes of a master as {layer x1 y1 x2 y2} in database units
proc master_obstructions {master} {
    set boxes {}
    foreach box [$master getObstructions] {
        if {![$box isVia]} {
            lappend boxes [list [[$box getTechLayer] getName] \
                               [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort -unique $boxes]
}

# The OBS section of one MACRO in a LEF file as {layer x1 y1 x2 y2}
proc lef_obstructions {path macro dbu} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set boxes {}
    set inside 0
    set obs 0
    set layer ""
    set found 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words]} {
            continue
        }
        set key [lindex $words 0]
        if {$key eq "MACRO"} {
            set inside [expr {[lindex $words 1] eq $macro}]
            set found [expr {$found || $inside}]
            continue
        }
        if {!$inside} {
            continue
        }
        if {$key eq "END" && [lindex $words 1] eq $macro} {
            set inside 0
        } elseif {$key eq "OBS"} {
            set obs 1
        } elseif {$obs && $key eq "END" && [llength $words] == 1} {
            set obs 0
        } elseif {$obs && $key eq "LAYER"} {
            set layer [lindex $words 1]
        } elseif {$obs && $key eq "RECT"} {
            if {[llength $words] != 6 || [lindex $words 5] ne ";"} {
                error "pre_detail_route: unparsed line in $path: $line"
            }
            lappend boxes [list $layer {*}[lmap value [lrange $words 1 4] {
                expr {round($value * $dbu)}
            }]]
        } elseif {$obs} {
            error "pre_detail_route: unparsed line in $path: $line"
        }
    }
    if {!$found} {
        error "pre_detail_route: $path has no MACRO $macro"
    }
    return [lsort -unique $boxes]
}

foreach path $::env(PARTITION_DELIVERED_LEFS) {
    set macro [file rootname [file tail $path]]
    set master [$db findMaster $macro]
    if {$master eq "NULL"} {
        error "pre_detail_route: the design has no master $macro"
    }
    set delivered [lef_obstructions $path $macro $dbu]
    set present [master_obstructions $master]
    set added 0
    foreach box $delivered {
        if {$box in $present} {
            continue
        }
        lassign $box name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "pre_detail_route: $path names an unknown layer $name"
        }
        odb::dbBox_create $master $layer $x1 $y1 $x2 $y2
        incr added
    }
    if {[master_obstructions $master] ne $delivered} {
        error "pre_detail_route: $macro has obstructions that $path does not list"
    }
    puts "pre_detail_route: $macro takes $added obstructions of its delivered abstract"
}
