# ============================================================================
# path_classes.tcl  Worst setup path of each functional class
# ============================================================================

source flow/setup.tcl

read_spef $::env(CLASS_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Objects by name
# ----------------------------------------------------------------------------

# Instances whose plain name matches one of the patterns
proc cells_matching {block patterns} {
    set names {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names [$inst getName]
                break
            }
        }
    }
    if {![llength $names]} {
        error "path classes: no instance matches $patterns"
    }
    return [get_cells $names]
}

# Signal pins of the SRAMs in one direction
proc macro_pins {block direction} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne $direction} {
                continue
            }
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [get_pins $pins]
}

set link_in   [get_ports {chg_valid chg_queue[*] chg_evc[*] chg_port[*] chg_len[*]}]
set link_out  [get_ports {chg_ready sts_valid sts_word[*]}]
set ahb_in    [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out   [get_ports {hreadyout hresp hrdata[*]}]
set buckets   [cells_matching $block {*.u_committed.* *.u_peak.* u_evcbank.u_bucket.*}]
set port_regs [cells_matching $block {u_ports.g_port*.credit_value*}]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# The same-row loop runs from a bucket's own registers back to them, and the
# ports' update ends at a port's credit.
set classes [list \
    "link inputs"          [list -from $link_in] \
    "link outputs"         [list -to $link_out] \
    "AHB-Lite inputs"      [list -from $ahb_in] \
    "AHB-Lite outputs"     [list -to $ahb_out] \
    "SRAM read data"       [list -from [macro_pins $block OUTPUT]] \
    "SRAM inputs"          [list -to [macro_pins $block INPUT]] \
    "same-row loop"        [list -from $buckets -to $buckets] \
    "ports' update"        [list -to $port_regs] \
    "crossing hclk to clk" [list -from [get_clocks hclk] -to [get_clocks clk]] \
    "crossing clk to hclk" [list -from [get_clocks clk] -to [get_clocks hclk]] \
    "scan inputs"          [list -from [get_ports {scan_in[*]}]] \
    "scan outputs"         [list -to [get_ports {scan_out[*]}]] \
]

set report [open $::env(CLASS_REPORT) w]
puts $report [format "%-22s %9s  %s" class "slack ns" "start and end"]
foreach {name selection} $classes {
    set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "path classes: no path in class $name"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%-22s %9.3f  %s to %s" $name [get_property $path slack] $start $end]
}
close $report
