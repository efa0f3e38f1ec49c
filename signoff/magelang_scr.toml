include = "signoff/magelang_scr.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/magelang_scr"            # -D build=DIR judges another build folder

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/scr_sram_2p.sv", "tb/models/scr_sram_2p_512x32.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/models/scr_sram_2p.sv"

# REVIEW BENCH
# Counts in flight at every bank swap, and the first frames after every kind of
# reset, checked against the model (review cases of release 2.0)
[[extra_bench]]
top = "scr_review_tb"
files = ["model/scr_model_pkg.sv", "tb/scr_scoreboard_pkg.sv", "tb/scr_scene_pkg.sv", "tests/bench/scr_review_tb.sv"]
plusargs = ["+test=swap_in_flight +ro_period_ns=11.111", "+test=reset_frames +ro_period_ns=11.111", "+test=reset_frames +seed=4 +ro_period_ns=11.111", "+test=event_merge +ro_period_ns=11.111", "+test=ahb_release +ro_period_ns=11.111"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into chains in the layout"

# DECKS
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a bit 29 or 31 that can be 1: ID reads 0x5343 in bits 31 to 16 and TRK_CTRL ends at bit 27"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-wide with no field above bit 27, so byte address bits and hwdata 31 to 28 select nothing; SEQ and NONSEQ transfers are served alike"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_hist_n", "rst_ro_n", "u_hist_soft_reset.active", "u_ro_soft_reset.active"]
modes = ["func"]
reason = "each domain reset asserts at once and releases through a two-flop synchronizer on the raw clock of every domain that it clears; the soft reset pulse joins its pin ahead of those synchronizers; ahb_hresetn is a clk_ahb input, released after a clk_ahb edge as AHB-Lite requires, and is timed with its input delay"

[[crossing]]
scheme = "synchroniser"
from = ["ctl_hist_stop_req", "ctl_ro_stop_req"]
reason = "stop request pins go straight into a two-flop synchronizer on the raw clock, so the restart bound holds"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.hist_stop", "u_ahb_regs.ro_stop", "u_frame_extended_sync.src_toggle", "u_frame_sent_sync.src_toggle", "u_shot_overrun_sync.src_toggle", "u_hist_clock.stop_ack", "u_hist_path.u_ctrl.cfg_ack", "u_ro_clock.stop_ack", "u_ro_fifo.read_confirm", "u_ro_fifo.write_confirm", "u_frame_extended_sync.u_toggle_sync.q", "u_frame_sent_sync.u_toggle_sync.q", "u_shot_overrun_sync.u_toggle_sync.q"]
reason = "single-bit levels and toggles (commit request and acknowledge, soft stops, stop acknowledges, the three event toggles and their copies shown back to the source, FIFO flush confirms), each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ro_fifo.read_gray", "u_ro_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per transfer; a reset jump is hidden by the link flags"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.frame_shots_hold", "u_ahb_regs.trk_ctrl_hold", "u_ahb_regs.cfg_gen"]
reason = "configuration hold registers stay unchanged while the commit request is pending; the hist side takes them only when its synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ro_fifo.memory[*].word"]
reason = "FIFO words are written before the Gray write pointer moves and read only where the synchronized pointer shows them"


# RELEASE 5.0
# The chip that takes 5.0 builds its floorplan on the larger footprint, so only
# the ports and the pin order (edge and place along it) stay those of release
# 4.0's final layout (make release-layout); the outline and the pin positions
# are new.
[frozen]
start = "build/release_4_0/build/magelang_scr/final.def"
keep = ["ports", "pin_order"]
reason = "release 5.0 is release 4.0's function and grade in the outline of the specification's 53 % starting utilization: outline, pin positions, floorplan, placement, clock tree and routing are new, the ports and their order along each edge are not"

# Goals of the 125 MHz grade (Magelang-SCR specification, Releases 4.0 and 5.0):
# clk_hist at 8.0 ns and clk_ro at 11.111 ns
[[goal]]
figure = "period_ns"
max = 8.0

[[goal]]
figure = "period_clk_ro_ns"
max = 11.111

# 1,953,125 shots/s ideal, less 0.3 % for frame ends stamped at clk_ro edges
[[goal]]
figure = "bench_shots_per_second"
min = 1947000

# 2.0's 81.7 mW at the same energy per shot, scaled by 125/103
[[goal]]
figure = "power_mw"
max = 99.0
