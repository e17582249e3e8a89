# ROUTED PARTITION
# laypnr keeps each busy layer's own shapes within 2 um of the edge, where the pins and their wires are,
# and closes the rest of it. A bloat of 1 keeps the wires of neighbouring pins apart, which the default of
# 10 merges over the pins.
write_abstract_lef -bloat_factor 1 -edge_detail 2.0 $::env(VIEWS)/$::env(DESIGN).lef
