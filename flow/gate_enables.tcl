# ============================================================================
# gate_enables.tcl  Enable setup and hold at every clock gate
# ============================================================================

source flow/setup.tcl

read_spef $::env(GATE_SPEF)
set_propagated_clock [all_clocks]

# Hold is judged with the production ECO's uncertainty, so that a base
# layout which passes here needs no enable fix in the ECO.
set corner [lindex $::env(FLOW_CORNERS) 0]
set check  $::env(GATE_CHECK)
if {$check eq "hold"} {
    set_clock_uncertainty -hold $::env(GATE_HOLD_UNCERTAINTY) [all_clocks]
}

set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {![llength $gates]} {
    error "gate enables: no clock gate in the layout"
}

set property [expr {$check eq "hold" ? "slack_min" : "slack_max"}]
set rows {}
foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/GATE]
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
        error "gate enables: [get_full_name $pin] is not timed for $check"
    }
    lappend rows [list $slack [get_full_name $pin]]
}

set report [open $::env(GATE_REPORT) w]
puts $report [format "%d gates, %s at the %s corner" [llength $rows] $check $corner]
foreach row [lsort -real -index 0 $rows] {
    puts $report [format "%8.3f ns  %s" {*}$row]
}
close $report

set worst [lindex [lsort -real -index 0 $rows] 0]
if {[lindex $worst 0] < 0} {
    error [format "gate enables: %s misses %s by %.3f ns" [lindex $worst 1] $check [expr {-[lindex $worst 0]}]]
}
