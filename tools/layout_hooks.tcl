# the layout tool's own options, for the flow's stage scripts

# clock tree with a slew aim at the register pins and a bound on skew, where the clock gates may be sized
# and copied to share out their registers
proc build_clock_tree {buffers max_slew max_skew} {
  clock_tree_synthesis -buf_list $buffers -max_slew $max_slew -max_skew $max_skew -clone_clock_gates
}
