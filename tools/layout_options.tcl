# CLOCK TREE
# The tree builder spends skew on data paths unless it is bounded, and the skew schedule must stay explicit
lappend clock_tree_options -max_skew 50 -no_inverters

# ABSTRACT
# The abstract keeps the block's own shapes within 2 um of its edge, so that the top-level router sees the real
# space around each pin, and closes M1 to M8 inside. The M9 supply straps stay open between them.
set abstract_options {-edge_detail 2.0}
