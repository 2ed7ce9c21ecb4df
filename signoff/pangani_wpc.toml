# ----------------------------------------------------------------------------
# pangani_wpc.toml    Sign-off configuration of the Pangani-WPC block
# ----------------------------------------------------------------------------

include = "signoff/pangani_wpc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/pangani_wpc/1_synth.v"
odb   = "build/pangani_wpc/6_final.odb"
gds   = "build/pangani_wpc/6_final.gds"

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
