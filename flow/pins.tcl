# ============================================================================
# pins.tcl  Signal pin placement by side
# ============================================================================

# Places the ports in the order given, one step apart from the first place.
# An empty name leaves one step free.
proc place_pin_row {ports layer x y step_x step_y} {
    foreach port $ports {
        if {$port ne ""} {
            place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        }
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}

proc bus {name msb} {
    set bits {}
    for {set bit $msb} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ----------------------------------------------------------------------------
# West edge: scheduler link, core clock and reset
# ----------------------------------------------------------------------------

# The link sits around the middle of the west edge, inputs above clk and
# outputs below it, on Metal3 every 15 tracks.
set link_step 6.3
set link_in  [list chg_valid {*}[bus chg_queue 9] {*}[bus chg_evc 7] {*}[bus chg_port 3] {*}[bus chg_len 13] {} rst_n {}]
set link_out [list {} chg_ready sts_valid {*}[bus sts_word 23]]
set middle   [expr {round($die_height / 2 / 0.42) * 0.42 + 0.21}]

place_pin -pin_name clk -layer Metal3 -location [list 0 $middle] -force_to_die_boundary
place_pin_row [lreverse $link_in] Metal3 0 [expr {$middle + $link_step}] 0 $link_step
place_pin_row $link_out Metal3 0 [expr {$middle - $link_step}] 0 [expr {-$link_step}]

set link_top    [expr {$middle + $link_step * ([llength $link_in] + 1)}]
set link_bottom [expr {$middle - $link_step * ([llength $link_out] + 1)}]
if {$link_top > 2 * $die_height / 3 || $link_bottom < $die_height / 3} {
    error "pins: the link does not fit the middle third of the west edge"
}

# ----------------------------------------------------------------------------
# North edge: AHB-Lite and scan chain 7
# ----------------------------------------------------------------------------

# The slave's pins start near the north-west corner, on Metal4 every 10
# tracks, with hclk among them. Chain 7 holds the hclk flops, so its ports
# stand at the east end of this group.
set ahb_step 4.8
set ahb_pins [list hresetn hsel {*}[bus htrans 1] hwrite {*}[bus hsize 2] {*}[bus hburst 2] {*}[bus hprot 3] \
                  hready {*}[bus haddr 7] {} hclk {} {*}[bus hwdata 31] hreadyout hresp {*}[bus hrdata 31] \
                  {} {scan_in[7]} {scan_out[7]}]
set ahb_west [expr {$margin_x + 40.08}]

place_pin_row $ahb_pins Metal4 $ahb_west $die_height $ahb_step 0

set ahb_east [expr {$ahb_west + $ahb_step * [llength $ahb_pins]}]
if {$ahb_east > $die_width / 2} {
    error "pins: the AHB-Lite pins do not fit the west half of the north edge"
}

# ----------------------------------------------------------------------------
# South edge: test controls and scan chains 0 to 6
# ----------------------------------------------------------------------------

# Test pins are static or run at the 25 MHz shift clock, so they go to the
# south edge of the logic band, away from the link and the slave.
set test_step 9.6
set test_pins [list test_mode scan_en {}]
for {set chain 0} {$chain < 7} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

place_pin_row $test_pins Metal4 $ahb_west 0 $test_step 0

if {$ahb_west + $test_step * [llength $test_pins] > $die_width / 2} {
    error "pins: the test pins do not fit the west half of the south edge"
}

# Every port must now have a place.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: port [$bterm getName] has no place"
    }
}
