# Moves trap_ready by 0.216 um along the east edge.
/-pin_name {trap_ready}/s/-location {330.924 158.796}/-location {330.924 159.012}/
