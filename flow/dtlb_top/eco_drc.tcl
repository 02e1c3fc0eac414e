# ============================================================================
# eco_drc.tcl  Reroute of the nets left in violation by an ECO round
# ============================================================================

# An ECO round that ends with routing violations stops after it has written
# its database. At the top the router left one spacing violation on M3
# between maint_ppn[34] and reqresp's abstract beside its pin, for 64
# iterations (run C18). The nets that the router's report names lose their
# wires and are routed again from their guides, at most twice.

set fill_db $::env(RESULTS_DIR)/6_1_fill.odb
set route_db $::env(RESULTS_DIR)/5_route.odb
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
foreach path [list $fill_db $report] {
    if {![file exists $path] || [file mtime $path] < [file mtime $route_db]} {
        error "eco_drc: no $path from this round's ECO"
    }
}

proc report_nets {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni $nets} {
            lappend nets $name
        }
    }
    return [list [regexp -all {violation type:} $text] $nets]
}

lassign [report_nets $report] count nets
if {$count == 0 || ![llength $nets]} {
    error "eco_drc: the ECO stopped, but $report names no net in violation"
}

read_db $fill_db
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
remove_fillers

for {set attempt 1} {$attempt <= 2} {incr attempt} {
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_drc: $report names a net '$name' that the database lacks"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco_drc: $count violations, nets [join $nets {, }] routed again"
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    lassign [report_nets $report] count nets
    if {[detailed_route_num_drvs] == 0} {
        break
    }
}
if {[detailed_route_num_drvs] > 0} {
    error "eco_drc: routing still leaves [detailed_route_num_drvs] violations"
}
puts "eco_drc: 0 detailed routing violations"

filler_placement $::env(FILL_CELLS)
global_connect
write_db $fill_db
