# ECO settings of the router

# Let setup repair in the ECO spend area where a few ends miss by picoseconds. At its default price the repair
# stopped with two ends 6 ps short in the second round (RSZ-9933), with half the rows free.
set_opt_config -area_per_period 20
