# ----------------------------------------------------------------------
# konya_ddce.toml: sign-off configuration of the Konya-DDCE macro
# ----------------------------------------------------------------------

include = "signoff/konya_ddce.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/konya_ddce/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/konya_ddce/base/6_final.odb"
gds   = "build/flow/results/asap7/konya_ddce/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/konya_ddce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/konya_ddce_shift.sdc"]

# ----------------------------------------------------------------------
# Memories and inserted test logic
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"
