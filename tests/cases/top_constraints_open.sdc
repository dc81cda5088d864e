# make check-constraints-top CONSTRAINTS_CASE=tests/cases/top_constraints_open.sdc must fail on this case,
# on desc0_ready and on the APB reset synchronizer's first stage, and let the core one pass.
source constraints/bre_top.func.sdc

# desc0_ready without its output delay
unset_output_delay -clock clk [get_ports desc0_ready]

# presetn without its bound: a false path wins over the set_max_delay
set_false_path -from [get_ports presetn]
