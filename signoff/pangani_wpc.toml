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
