# ============================================================================
# layer_rc.tcl  Wire estimates scaled to reqresp's extraction
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Signal layers
# The crossbar's long nets on M2 to M5 extract with about 15% more
# capacitance than the platform's layer values give (run C11), and timing
# the global route with the resistance also raised by 20% matched the
# extracted TNS within 2%. The global-route repair uses these values, so
# that it sees the paths that detailed routing will give.
set capacitance_scale 1.15
set resistance_scale  1.20

set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $file]
close $file

set scaled 0
foreach {line layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (M[2-5]) -resistance (\S+) -capacitance (\S+)} $text] {
    set_layer_rc -layer $layer \
        -resistance  [expr {$resistance * $resistance_scale}] \
        -capacitance [expr {$capacitance * $capacitance_scale}]
    incr scaled
}

if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} \
        $text line resistance capacitance]} {
    error "layer_rc: no signal wire values in the platform's setRC.tcl"
}

# Placement estimate
# The Steiner estimate of placement and the tree stage has no detours and
# no layer mix. Timed with the platform's signal values scaled as above,
# reqresp's global-routed database read -16 ps and TNS -1.8 ns, against
# -110 ps and -82 ns from its global route (run C13). Resistance x1.75 and
# capacitance x1.4 bring the placement estimate to the global route's.
set_wire_rc -signal \
    -resistance  [expr {$resistance * 1.75}] \
    -capacitance [expr {$capacitance * 1.40}]

if {$scaled != 4} {
    error "layer_rc: expected the values of M2 to M5 in the platform's setRC.tcl"
}
