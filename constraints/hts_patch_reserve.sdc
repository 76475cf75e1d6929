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

# The patch clears every cost bit while bits 14:8 of the sum are all zero,
# so each low bit then leaves as late as the top of the sum, which arrives
# about 1.2 ns after bit 0 at the slow corner. The paths through bits 7:0
# keep that much more in reserve.
set_max_delay [expr {6.4 - 2.2 - 1.2}] -through [get_nets {u_front.cost_sum[0] u_front.cost_sum[1] u_front.cost_sum[2] u_front.cost_sum[3] u_front.cost_sum[4] u_front.cost_sum[5] u_front.cost_sum[6] u_front.cost_sum[7]}]
