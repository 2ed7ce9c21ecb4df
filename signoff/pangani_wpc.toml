# ----------------------------------------------------------------------------
# pangani_wpc.toml    Sign-off configuration of the Pangani-WPC block
# ----------------------------------------------------------------------------

include = "signoff/pangani_wpc.limits.toml"
design  = "design.json"
patience = 4

[vars]
final = "6_final"

[files]
synth = "build/pangani_wpc/1_synth.v"
odb   = "build/pangani_wpc/$final.odb"
gds   = "build/pangani_wpc/$final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pangani_wpc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pangani_wpc_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's: strap, stream ready, test, and
# the functional budgets again in shift mode
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["id_strap"]
modes    = ["func", "shift"]
input_ns = [0.0, 1.1]

[[timing.port]]
name      = ["ts_tready"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name     = ["test_mode", "scan_en", "scan_in"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.3]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name     = ["wr_*"]
modes    = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name     = ["rb_*"]
modes    = ["shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name     = ["ts_tdata", "ts_tvalid", "ts_tlast", "ts_tdest"]
modes    = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name      = ["tc_*"]
modes     = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = ["s_h*", "s_irq"]
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["crst_n"]
to     = ["u_crst_sync_c.stage1", "u_crst_sync_c.stage2", "u_crst_sync_h.stage1", "u_crst_sync_h.stage2"]
reason = "the compute reset is asserted asynchronously and released through a two-stage synchronizer in each clock domain; the fabric logic takes it as data only from the level flops u_crst_sync_h.level1 and u_crst_sync_h.level2 after its synchronizer; u_crst_sync_h.stage2 sets u_ahb.link_hold at its set pin, and that flop drives only the compute end's synchronizer u_command.u_sync_hold; u_crst_sync_c.stage2 clears u_track.u_fetch.underrun1 and underrun2 at their clear pins, and those reach the fabric domain only through synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["s_hresetn"]
to     = ["u_hrst_sync_c.stage1", "u_hrst_sync_c.stage2"]
reason = "the fabric reset clears the two stages of a reset synchronizer in the compute domain, and the compute logic takes it as data only from the level flops u_hrst_sync_c.level1 and u_hrst_sync_c.level2 after them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.cmd_req", "u_ahb.link_hold", "u_ahb.pub_ack", "u_command.cmd_ack", "u_command.cmd_armed", "u_core.u_ati.pub_req", "u_core.u_ati.lost_req", "u_ahb.lost_ack"]
reason = "request, acknowledge, armed and hold levels of the 4-phase handshakes of commands, publications and lost publications"

[[crossing]]
scheme = "synchroniser"
from   = ["u_command.cfg_lms_en", "u_command.cfg_lms_w_en", "u_input.bank_active", "u_track.u_fetch.underrun1", "u_track.u_fetch.underrun2"]
reason = "single-bit status levels of the compute domain read in STATUS; each bit stands alone"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.g_shadow[*].weight", "u_ahb.cmd_data", "u_ahb.cmd_word", "u_ahb.offset_word", "u_ahb.ctrl_word"]
reason = "held in the fabric domain while a command is open and taken in the compute domain under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_command.cmd_error", "u_command.cmd_result"]
reason = "held in the compute domain while the request is high and not cleared by the compute reset; the fabric domain takes them at the first hclk edge at which it sees the synchronized acknowledge, when the command ends"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ati.pub_total"]
reason = "held in the compute domain while the publication request is high and taken in the fabric domain under the synchronized request"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains by the floorplan and placement stages"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
