include = "signoff/bre_slice.limits.toml"
design = "designs/bre_slice.json"

[files]
synth = "build/bre_slice/synth/synth.v"
def = "build/bre_slice/eco/bre_slice.def"
gds = "build/bre_slice/gds/bre_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/bre_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bre_slice.shift.sdc"]

# PORT BUDGETS
# Derived in the plan, section Slice port budgets.
[[timing.port]]
name = "req_count*"
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL ties scan_out low"
