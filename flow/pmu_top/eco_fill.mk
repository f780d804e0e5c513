# The fill-level patch on the routed top of release 1.0.1. The margins of the
# repairs are the top's own, from its clock tree settings.

# spread of the new cells by the global placer
export ECO_PLACE_DENSITY = 0.7

# A net of the release whose paths keep less slack than this (ps), or whose
# new loads stand further than this from its driver (um), drives the patch
# through a buffer of its own.
export ECO_TAP_BUFFER = BUFx2_ASAP7_75t_R
export ECO_TAP_SLACK = 50
export ECO_TAP_DISTANCE = 10
