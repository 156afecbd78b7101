# the layout tool's own options, for the flow's stage scripts

# clock tree with a slew aim at the register pins and a bound on skew, where the clock gates may be sized
# and copied to share out their registers
proc build_clock_tree {buffers max_slew max_skew} {
  clock_tree_synthesis -buf_list $buffers -max_slew $max_slew -max_skew $max_skew -clone_clock_gates
}

# abstract of a routed block for the level above: its shapes exact within a micron of its edges, where the
# wires of the level above meet its pins, and each of its layers closed further in
proc write_block_abstract {file} {
  write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $file
}
