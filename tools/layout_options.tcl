# CLOCK TREE
# The tree builder spends skew on data paths unless it is bounded, and the skew schedule must stay explicit
lappend clock_tree_options -max_skew 50 -no_inverters
