# timing-driven global placement, with room for routes
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# the fences run at 72 to 80% and the channels below that
export PLACE_DENSITY = 0.74
