# ============================================================================
# hts_patch_reserve.sdc  Layout reserve for the revision 3 patch
# ============================================================================

# ----------------------------------------------------------------------------
# clk: charge cost
# ----------------------------------------------------------------------------

# The revision 3 patch will stand between the unsigned cost sum and the
# operand mux and add about 1.6 ns at the slow corner, wires across the EVC
# SRAM column included. The paths through the sum are therefore laid out
# 2.2 ns short of the clock period.
set_max_delay [expr {6.4 - 2.2}] -through [get_nets {u_front.cost_sum[*] u_front.overhead_sign}]
