# RAIL ENDS
# The grid is built again with short straps where a rail runs on past its last strap, beside the register
# files and at the core's edges, since a rail fed from one side only carries twice the drop.
pdngen -ripup
pdngen -feed_rail_ends
