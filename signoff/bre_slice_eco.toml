include = "signoff/bre_slice.limits.toml"
name = "bre_slice-eco"
design = "designs/bre_slice_eco.json"

[files]
synth = "build/bre_slice_eco/synth/synth.v"
def = "build/bre_slice_eco/layout/bre_slice.def"
gds = "build/bre_slice_eco/gds/bre_slice.gds"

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
model = ["build/eco/rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement, the ECO's new flops are spliced into the chains, and the RTL ties scan_out low"

# FROZEN SLICE
# The ECO adds cells to the routed slice and moves none, so every cell of the
# frozen layout keeps its place.
[frozen]
start = "build/bre_slice/eco/bre_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_rx.gen_entry*disable_q*", "u_rx.neighbor_disable*", "disable_leaf_buffer_*"]
reason = "the twelve new flops join the clock tree, each through a copy of the leaf buffer nearest it (disable_leaf_buffer_*), fed from that leaf's own net, so that no frozen leaf changes"

# ECO TARGETS
# Twelve flops, about 40 gates copied from the patched netlist, up to 20
# lookup gates and inverters, and up to 80 repair buffers. No existing cell
# moves. Each new cell brings about two nets and touches about one existing
# one, and the router may move some neighbors' wires to make way.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
