# Clock tree hook

# Bound the skew, which laypnr's tree builder would otherwise spend on timing, and keep the
# register clock pins' slew within the typical corner's 60 ps at the slow corner too
lappend ::clock_tree_options -max_skew 20 -max_slew 50
