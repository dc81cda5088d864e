include = "signoff/bre_top.limits.toml"
name = "bre_top-eco"
design = "design_eco.json"

[vars]
slice_views = "build/bre_slice_eco/views-routed"

[files]
synth = "build/bre_top/synth/synth.v"
def = "build/bre_top/eco/bre_top.def"
gds = "build/bre_slice_eco/top-gds/bre_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bre_top.shift.sdc"]

# The ECO's slice: its routed views, its GDS and its own ECO sign-off run.
[[macro]]
name = "bre_slice"
lef = "$slice_views/bre_slice.lef"
gds = "build/bre_slice_eco/gds/bre_slice.gds"
lib = { slow = "$slice_views/bre_slice_slow.lib", typical = "$slice_views/bre_slice_typical.lib", fast = "$slice_views/bre_slice_fast.lib" }
report = "build/signoff/bre_slice-eco/report.json"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/rtl/macros/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each read only by the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_apb_regs.request*"]
reason = "the APB command request, a level held until the core answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_cmd_sync.state*", "u_spine.u_cmd_sync.result*"]
reason = "busy, done and result of the core's command state, levels read back in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_apb_regs.cmd_*", "u_spine.u_apb_regs.g_word*"]
reason = "command and mask words stay still while the request is high, and the core copies them only under its synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL ties scan_out low"

# FROZEN LAYOUT
# No [frozen] table and no ECO targets here, because the ECO changes no cell,
# wire, pin or outline of the top. Both belong to the slice's ECO
# configuration (signoff/bre_slice_eco.toml), where the layout changes.
