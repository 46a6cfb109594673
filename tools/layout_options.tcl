# CLOCK TREE
# The tree builder spends skew on data paths unless it is bounded, and the skew schedule must stay explicit
lappend clock_tree_options -max_skew $tree_skew_bound -no_inverters

# A planned offset is set as a latency on the register's clock pins, and the tree builder builds it only when told
# to treat such latencies as skew
lappend clock_tree_options -latency_as_skew

# ABSTRACT
# The abstract keeps the block's own shapes within 2 um of its edge, so that the top-level router sees the real
# space around each pin, and closes M1 to M8 inside. The M9 supply straps stay open between them.
set abstract_options {-edge_detail 2.0}

# HOLD REPAIR
# By default the repair also pads every end that meets the hold margin narrowly, for coupling and variation, up to
# 0.6% of the area in each call. The 10 ps hold uncertainty and the 5 ps margin already stand for both, and the
# padding took a third of the hold cells, so only ends that miss the margin are repaired.
set hold_repair_options {-hold_missed_only}

# WIRE ESTIMATES
# Estimates from the per-layer resistance and capacitance put the lclk leaves about 50 ps later at FF than the
# extracted wires do, and the fclk leaves about 25 ps later, so hold was repaired for clock gaps that the routed
# layout does not have. With the extraction rules read, the estimates foretell extraction.
set wire_estimate_setup {set_extraction_rules_file $platform_dir/rcx_patterns.rules}
