# ============================================================================
# power_estimate.tcl  Workload power of a placed layout, for judging
# ============================================================================

source flow/setup.tcl

set_propagated_clock [all_clocks]
if {$::env(POWER_PARASITICS) eq "spef"} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -$::env(POWER_PARASITICS)
}

# The activity of a routed run's workload simulation, so that layouts of one
# RTL are compared on the same switching. Each line of the file gives a pin
# or port, its transitions per second and its duty. Pins that it does not
# name take the activity that propagates to them.
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        set activity([string map {\\ {}} $name]) [list $rate $duty]
    }
}
close $file
if {![array size activity]} {
    error "power estimate: no activity in $::env(POWER_ACTIVITY)"
}

set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) rate duty
        set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        lassign $activity($name) rate duty
        set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
        incr annotated
    }
}
puts "power estimate: $annotated pins and ports annotated"

report_power -digits 3 > $::env(POWER_REPORT)
