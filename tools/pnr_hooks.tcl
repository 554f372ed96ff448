# The tree builder spends skew on slack unless the skew is bounded.
proc build_clock_tree {skew args} {
  clock_tree_synthesis -max_skew $skew {*}$args
}
