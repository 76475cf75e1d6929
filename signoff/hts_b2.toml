# =============================================================================
# hts_b2.toml  HTS shaper two-bank derivative sign-off configuration
# =============================================================================

include = ["signoff/hts_b2.limits.toml", "signoff/decks_$decks.toml"]
design  = "design_b2.json"

# The layout folder may be set to a copy (-D layout=FOLDER), and the deck
# set to the full one (-D decks=full).
[vars]
layout = "build/hts_b2"
decks  = "fast"

[files]
synth = "build/hts_b2/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hts_b2_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hts_b2_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The single-port views come from the PDK, whose Liberty gives A_DOUT a
# capacitance limit of 0.064 pF; the flow platform's copy has a unit slip
# there (6.4e-14 pF) that no wire can meet.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]"]
reason = "a register slave answers every burst type and protection level alike, and treats SEQ as NONSEQ and BUSY as IDLE"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

# Registers behind a clock gate whose enable is their own load condition
# never see a clock edge with that condition false outside scan shift, so
# the arm that keeps their value is not reached by the bench.
[[coverage.exclude]]
module = "hts_qbank"
text   = ["if (in_valid) begin"]
reason = "the clock gate of these registers opens exactly when this condition holds, so the arm that keeps their value runs only in scan shift"

[[coverage.exclude]]
module = "hts_evcbank"
text   = ["if (in_valid) begin"]
reason = "the clock gate of these registers opens exactly when this condition holds, so the arm that keeps their value runs only in scan shift"

[[coverage.exclude]]
module = "hts_ports"
text   = ["if (in_valid) begin", "if (params_e1_enable) begin", "if (credit_enable) begin", "if (params_enable) begin", "if (readback_enable) begin"]
reason = "the clock gate of these registers opens exactly when this condition holds, so the arm that keeps their value runs only in scan shift"

[[coverage.exclude]]
module = "hts_front"
text   = ["if (config_enable) begin", "end else if (!init_done) begin"]
reason = "the clock gate of these registers opens exactly when this condition holds, so the arm that keeps their value runs only in scan shift"

[[coverage.exclude]]
module = "hts_status"
text   = ["if (in_valid) begin", "if (rdata_enable) begin"]
reason = "the clock gate of these registers opens exactly when this condition holds, so the arm that keeps their value runs only in scan shift"

[[coverage.exclude]]
module = "hts_cfg"
text   = ["end else if (start) begin", "if (rdata_enable) begin"]
reason = "the clock gate of these registers opens exactly when this condition holds, so the arm that keeps their value runs only in scan shift"

[[coverage.exclude]]
module = "hts_cfg_cdc"
text   = ["if (cmd_start) begin"]
reason = "the clock gate of these registers opens exactly when this condition holds, so the arm that keeps their value runs only in scan shift"

[[coverage.exclude]]
module = "hts_ahb"
text   = ["end else if (read_accept) begin", "end else if (rdata_enable) begin"]
reason = "the clock gate of these registers opens exactly when this condition holds, so the arm that keeps their value runs only in scan shift"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the core reset synchronizer, and rst_n is held static while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request", "u_cfg.xfer_ack", "u_init.init_done"]
reason = "request, acknowledge and core-ready levels of the configuration handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.xfer_write", "u_cfg_cdc.xfer_table", "u_cfg_cdc.xfer_row", "u_cfg_cdc.xfer_wdata"]
to     = ["u_cfg.cfg_write", "u_cfg.cfg_table", "u_cfg.cfg_row", "u_cfg.cfg_wdata"]
reason = "access fields held in hclk while the request is high, taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.xfer_rdata"]
to     = ["u_ahb.rdata_lo", "u_ahb.rdata_hi"]
reason = "read data held in clk while the acknowledge is high, taken in hclk on the synchronized acknowledge"


# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# make handoff writes them, and make views-update commits them.
[[rebuilt]]
committed = "views/hts_b2/*.lef"
built     = "build/handoff/hts_b2/*.lef"

[[rebuilt]]
committed = "views/hts_b2/*.lib"
built     = "build/handoff/hts_b2/*.lib"
