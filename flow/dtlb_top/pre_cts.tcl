# ============================================================================
# pre_cts.tcl  H-tree and the clock nets left to the tree builder
# ============================================================================

# Non-leaf clock nets are routed on M6 and M7, so they are estimated there
# in place of the platform's far more resistive default.
set_wire_rc -clock -layer M6

# The H-tree's heads and bank 2's tap stand inside the corner keep-out, so
# its hard segments are cut again around them
source [file join [file dirname [info script]] keep_out_hard.tcl]
keep_out_clear
source [file join [file dirname [info script]] htree.tcl]
keep_out_harden
detailed_placement

# ----------------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------------
# Given a list of nets, the builder leaves the H-tree alone, but then it
# builds below a clock gate only where the gated net is listed too.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend found $gated {*}[gated_nets $gated]
        }
    }
    return $found
}

set block [ord::get_db_block]
set ::tree_nets {}
foreach name {htree_local fabric_clk} {
    set net [$block findNet $name]
    lappend ::tree_nets $net {*}[gated_nets $net]
}
set names [lmap net $::tree_nets {$net getName}]
puts "pre_cts: [llength $names] nets for the tree builder: $names"

# The builder's own spacing rule on its root nets costs the global router a
# round of iterations for each net that it drops the rule from (GRT-0273),
# so the local and fabric trees get none.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                         -clk_nets [join $names]]
