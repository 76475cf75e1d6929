# ============================================================================
# layout_timing.tcl  Clock, SRAM hold and ECO figures of one corner
# ============================================================================

set corner $::env(MEASURE_CORNER)
set mode   $::env(MEASURE_MODE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_def $::env(MEASURE_DEF)

set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
read_spef $::env(MEASURE_SPEF)
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(MEASURE_OUT) w]
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "spef $::env(MEASURE_SPEF)"
set cells 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        incr cells
    }
}
puts $report "instances $cells"

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc figure {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value]} {
        return nan
    }
    return $value
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Walks each clock from its port through buffers, inverters and clock gates,
# and lists every pin on the way with its worst slew and its arrivals.
foreach clock {clk hclk} {
    set port [$block findBTerm $clock]
    set nets [list [$port getNet]]
    puts $report "clock_pin $clock port $clock [figure [get_ports $clock] slew_max] 0 0"
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set pin [pin_of $iterm]
            set master [[[$iterm getInst] getMaster] getName]
            set name [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set kind driver
            } elseif {[regexp {^sg13g2_(buf|inv|slgcp)} $master] && $name in {A CLK}} {
                set kind input
                set output [[$iterm getInst] findITerm [expr {[string match sg13g2_slgcp* $master] ? "GCLK" : [string match sg13g2_inv* $master] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[[[$iterm getInst] getMaster] isBlock] || [string match sg13g2_sdf* $master]} {
                set kind sink
            } else {
                set kind other
            }
            puts $report "clock_pin $clock $kind [get_full_name $pin] [figure $pin slew_max] [figure $pin arrival_min_rise] [figure $pin arrival_max_rise]"
        }
    }
}

# ----------------------------------------------------------------------------
# ECO forecast at this corner
# ----------------------------------------------------------------------------

# Hold endpoints under 20 ps, with the base revision's uncertainty.
with_output_to_variable text {
    report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.02 -format end -digits 4
}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> endpoint slack]} {
        puts $report "hold_under_20ps $endpoint $slack"
    }
}

# Nets over the ECO's transition limit, found as the driver pins of slew
# violators once the limit is 1.0 ns.
set_max_transition 1.0 [current_design]
with_output_to_variable text {
    report_check_types -max_slew -violators -digits 4
}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        set net [get_nets -of_objects [get_pins $pin]]
        puts $report "slew_over_1ns [get_full_name $net] $pin $slew"
    }
}

# ----------------------------------------------------------------------------
# SRAM input hold with the ECO's uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -hold 0.06 [all_clocks]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ![regexp {^[AB]_(ADDR|DIN|MEN|WEN|REN)} $name]} {
            continue
        }
        set pin [pin_of $iterm]
        set driver none
        if {[$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [[[$other getInst] getMaster] getName]
                }
            }
        }
        puts $report "sram_hold [get_full_name $pin] [figure $pin slack_min] $driver"
    }
}

puts $report "end"
close $report
