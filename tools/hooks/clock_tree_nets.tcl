# ============================================================================
# clock_tree_nets.tcl   Clock trees on given nets within skew and slew
# ============================================================================

# Only the listed nets get a tree, and the cells in front of them stay.
clock_tree_synthesis -clk_nets $::cts_nets -root_buf $::cts_root_buffer \
  -buf_list $::cts_buffers -max_skew $::cts_max_skew -max_slew $::cts_max_slew
