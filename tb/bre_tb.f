rtl/bre_pkg.sv
rtl/bre_apb_regs.sv
rtl/bre_bcast.sv
rtl/bre_clock_gate.sv
rtl/bre_cmd_sync.sv
rtl/bre_copy_builder.sv
rtl/bre_drain.sv
rtl/bre_intake.sv
rtl/bre_mask_ram.sv
rtl/bre_match.sv
rtl/bre_neighbor_queue.sv
rtl/bre_reset_sync.sv
rtl/bre_slice.sv
rtl/bre_slice_rx.sv
rtl/bre_spine.sv
rtl/bre_sync.sv
rtl/bre_top.sv
rtl/bre_xbar.sv
rtl/macros/fakeram7_64x256.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/bre_model.sv
tb/bre_write_wait_check.sv
tb/bre_tb.sv
