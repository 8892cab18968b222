# REPAIR PRICES
# The tile's requant paths leave the tree 4 to 8 % of the period short on some
# placements, and at the default price of period the router's repair then stops
# early (RSZ-9933, RSZ-9962). The core has about 13,700 um2 free, so period is
# priced higher, and ends within reach are closed even where the worst is not.
set_opt_config -area_per_period 10 -close_reachable 1
