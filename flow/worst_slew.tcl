# ============================================================================
# worst_slew.tcl  Worst transition on the nets of the standard cells
# ============================================================================

source flow/setup.tcl

read_spef $::env(SLEW_SPEF)
set_propagated_clock [all_clocks]

# Every pin of a standard cell, in both modes' sense, since scan enable and
# the test nets are free here
set worst {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        lappend worst [list [get_property $pin slew_max] [get_full_name $pin]]
    }
}
if {![llength $worst]} {
    error "worst slew: no pin was timed"
}
set report [open $::env(SLEW_REPORT) w]
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 4] {
    puts $report [format "%.3f ns  %s" {*}$entry]
}
close $report
