# TREE BUILDER ARGUMENTS
# The flow's own clock_tree_synthesis call reads CTS_ARGS after this hook.
# With -clk_nets the builder takes only the listed nets, so the trunks stay as
# built and each clock gate's output needs its own entry. Macro clock pins are
# balanced as ordinary sinks (-no_insertion_delay), because the macros' view
# gives them no insertion delay of their own. A second clock_tree_synthesis
# in the same session stops with CTS-0065, so the flow's call is the only one.
# The tree gets no non-default rule, since in run R3 the global router had to
# drop it from a root net that the channels could not hold.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_insertion_delay -apply_ndr none \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -clk_nets $::cts_clock_nets]
