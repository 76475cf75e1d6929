# ============================================================================
# hts_b2.tcl  Floorplan settings of the two-bank derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die area goal of the specification, and the start that the core may reach
# where the goal binds
set die_limit         1.79e6
set utilization_limit 0.625

# The signed overhead is in the RTL, so no net is held for a patch.
set patch_nets {}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# With 30% in hand at global route, sign-off read a 430 um parameter wire
# from a repair buffer at 1.038 ns against the 1.0 ns limit, 1.48 times the
# 0.7 ns that the repair had allowed. Slew repair keeps 40% in hand, so that
# such a net reads about 0.89 ns.
set repair_slew_margin 40

# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------

# Four upright columns from west to east, given as for the four-bank block.
# Two upright 256x64 macros are taller than the core, so each shares a
# column with an EVC macro. The two EVC macros face one another across the
# EVC channel in its south half, and the queue parameters face one another
# in its north half. The bank channel lies between the committed and the
# peak credits, with bank 0 in the north half.
set column_plan {
    evc_column     east evc     {RM_IHPSG13_1P_256x48_c2_bm_bist u_evcbank.u_params.*}
                                {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?1?.u_qbank.u_params.*}
    params_column  west evc     {RM_IHPSG13_2P_256x32_c2_bm_bist u_evcbank.u_credit.*}
                                {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?0?.u_qbank.u_params.*}
    committed_01   east bank_01 {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?1?.u_qbank.u_committed_credit.*}
                                {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?0?.u_qbank.u_committed_credit.*}
    peak_01        west bank_01 {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?1?.u_qbank.u_peak_credit.*}
                                {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?0?.u_qbank.u_peak_credit.*}
}

# No macro lies flat along an edge.
set row_plan {}

# Logic of each band, by instance name, which sizes its width. The west
# band holds every unit that is not a bank.
set band_units {
    west    {u_ports.* u_front.* u_status.* u_ahb.* u_cfg.* u_cfg_cdc.* u_sweep.* u_init.* u_reset_sync.*}
    evc     {u_evcbank.*}
    bank_01 {g_bank?0?.* g_bank?1?.*}
}
