# ============================================================================
# scan_replace.tcl  Replace every flop by its scan twin
# ============================================================================

# Runs before the floorplan is sized, so that the core area covers the larger
# scan flops. Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive
# and threshold voltage, with D, CLK and QN on their old nets. SE and SI
# stay open until the chains are stitched after placement, so that the
# floorplan's timing repair does not meet the unbuffered scan enable.

set block [ord::get_db_block]
set db    [ord::get_db]

set replaced 0
set kept     {}
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set old_name   [$old_master getName]
    if {![regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $old_name -> edge drive flavour]} {
        if {[regexp {^(DFF|DHL|DLL)} $old_name]} {
            lappend kept $old_name
        }
        continue
    }

    set new_master [$db findMaster SDF${edge}${drive}_$flavour]
    if {$new_master eq "NULL"} {
        utl::error FLW 902 "no scan twin for $old_name"
    }

    # Same name and nets on a new instance
    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    incr replaced
}

if {[llength $kept]} {
    utl::error FLW 903 "flops without a scan twin: [lsort -unique $kept]"
}
utl::info FLW 904 "Scan replace: $replaced flops now scan flops"
