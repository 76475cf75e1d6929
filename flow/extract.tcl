# ============================================================================
# extract.tcl  Pin view and corner parasitics of a routed layout
# ============================================================================

read_db $::env(FLOW_DB)

set out $::env(FLOW_OUT)

# ----------------------------------------------------------------------------
# Pin view
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out.lef

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The platform's RC setup stores a tenth of the kit's via resistance in the
# database for its wire estimates. The cut layers get the technology LEF's
# values back before extraction.
set tech  [ord::get_db_tech]
set layer ""
set lef   [open $::env(TECH_LEF)]
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]
              && $layer ne "" && [$layer getType] eq "CUT"} {
        $layer setResistance $ohms
    }
}
close $lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.nominal.spef

# The kit gives one calibrated set of rules, so each corner file is the
# nominal extraction with its capacitance unit scaled.
foreach {corner scale} $::env(RC_SCALE) {
    set nominal [open $out.nominal.spef]
    set spef    [open ${out}_$corner.spef w]
    while {[gets $nominal line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $spef "*C_UNIT [format %.4g [expr {$value * $scale}]] $unit"
            break
        }
        puts $spef $line
    }
    fcopy $nominal $spef
    close $nominal
    close $spef
}
file delete $out.nominal.spef
