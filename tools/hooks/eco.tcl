# Repair settings of the kit update ECO

# Price area lower against the period than by default. On the lane after the kit update, the default price left 2 ps
# of setup slack at sign-off and this one 6 ps, for about 2,700 more resized cells.
set_opt_config -area_per_period 10
