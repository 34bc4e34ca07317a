# The spare base's settings with a 35 ps hold margin on the D net of the edge-order synchronizer's second
# stage, which holds 27.9 ps at FF on the released patch
source flow/config_spare
set metal_hold_margins {eco_cone_176 35}
