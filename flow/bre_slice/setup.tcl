set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl

# LIBRARIES
read_kit
set platform $::env(PLATFORM_DIR)

# LAYERS AND WIRES
# The slice routes on M2 to M5 only, so the top owns M6 and M7 over it.
set slice_signal_layers M2-M5
set signal_layers $slice_signal_layers
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# ROUTING CAPACITY
# The global router counts every track as free, but the detailed router left
# three quarters of its violations on M2 and M4, where the channels' nets turn
# along the band and the cells' pins are reached. Placement and global route
# both take these cuts, so the placer makes room where the router will need it.
set routing_capacity_cuts {M2 0.30 M3 0.15 M4 0.25 M5 0.15}
proc set_routing_capacity {} {
  dict for {layer cut} $::routing_capacity_cuts {
    set_global_routing_layer_adjustment $layer $cut
  }
}

# SCAN CHAINS
set scan_chains {0 clk 1 clk 2 clk 3 clk}
set scan_sync_first {*.stage1* */stage1*}
set scan_chain_limit 2500

# CELLS KEPT OUT
# Repairs keep to the cells that synthesis was allowed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC* SDF* DFFASRHQN*}
