# Top clock trees: clk from the north centre to the eight tile clock pins and the strip's registers,
# reg_clk to the register front end

# Clock wires are estimated on M5, whose resistance is well below the platform's average.
set_wire_rc -clock -layer M5

# The tree builder reads each tile's insertion delay from the min and max clock_tree_path arcs of
# its timing model, so the strip's registers are balanced against the tiles' flops.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets
set_propagated_clock [all_clocks]
