# CLOCK SLEW
# Sign-off holds the clock pins to 60 ps at the typical corner, which the flow does not load. On the
# slice's tree the typical slew is at most 0.86 of the slow one (85.39 against 99.58 ps at the worst
# sink, whose slew is mostly its wire's and so changes least between corners; 0.65 to 0.85 elsewhere).
# 66 ps at the slow corner is then at most 56.6 ps at the typical one, which leaves 3.4 ps for the
# sign-off's own extraction (0.7% above the flow's at the worst sink).
# The limit is read from the routed ECO on: under it the tree builder eases its aim at the sinks, and a
# tree built to a tighter aim broke hold at global routing.
set_max_transition -clock_path 66 [get_clocks clk]
