# ============================================================================
# hts.tcl  Floorplan settings of the four-bank block
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die area goal of the specification, and the start that the core may reach
# where the goal binds
set die_limit         2.85e6
set utilization_limit 0.625

# The cost sum is laid out with the reserve of the revision 3 change, and
# its nets stay unbuffered for the patch.
set patch_nets {u_front.cost_sum[*] u_front.overhead_sign}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off read a 1.4 mm scan enable branch at 1.524 ns against the 1.5 ns
# limit where the global-route estimate gave 1.083 ns (1.41 times), so slew
# repair at global route keeps 30% in hand.
set repair_slew_margin 30

# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------

# Upright columns from west to east. Each line gives the column, the side
# its pins face, the band of logic that it faces, and its macros from south
# to north by master and instance name. Each bank's credit macros face one
# another across the bank channel, with bank 0 and 2 in the north half.
set column_plan {
    evc_column     east evc     {RM_IHPSG13_1P_256x48_c2_bm_bist u_evcbank.u_params.*}
                                {RM_IHPSG13_2P_256x32_c2_bm_bist u_evcbank.u_credit.*}
    params_column  west evc     {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?1?.u_qbank.u_params.*}
                                {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?0?.u_qbank.u_params.*}
    committed_01   east bank_01 {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?1?.u_qbank.u_committed_credit.*}
                                {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?0?.u_qbank.u_committed_credit.*}
    peak_01        west bank_01 {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?1?.u_qbank.u_peak_credit.*}
                                {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?0?.u_qbank.u_peak_credit.*}
    committed_23   east bank_23 {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?3?.u_qbank.u_committed_credit.*}
                                {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?2?.u_qbank.u_committed_credit.*}
    peak_23        west bank_23 {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?3?.u_qbank.u_peak_credit.*}
                                {RM_IHPSG13_2P_256x32_c2_bm_bist g_bank?2?.u_qbank.u_peak_credit.*}
}

# Macros that lie flat against the north and south edges in the east,
# pins facing the ends of the bank channels
set row_plan {
    north {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?2?.u_qbank.u_params.*}
    south {RM_IHPSG13_1P_256x64_c2_bm_bist g_bank?3?.u_qbank.u_params.*}
}

# Logic of each band, by instance name, which sizes its width. The west
# band holds every unit that is not a bank.
set band_units {
    west    {u_ports.* u_front.* u_status.* u_ahb.* u_cfg.* u_cfg_cdc.* u_sweep.* u_init.* u_reset_sync.*}
    evc     {u_evcbank.*}
    bank_01 {g_bank?0?.* g_bank?1?.*}
    bank_23 {g_bank?2?.* g_bank?3?.*}
}
