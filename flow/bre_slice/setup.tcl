set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/lib/common.tcl
source $flow_dir/lib/scan.tcl

# LIBRARIES
read_kit
set platform $::env(PLATFORM_DIR)

# LAYERS AND WIRES
# The slice routes on M2 to M5 only, so the top owns M6 and M7 over it.
set slice_signal_layers M2-M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS KEPT OUT
# Repairs keep to the cells that synthesis was allowed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC* SDF* DFFASRHQN*}
