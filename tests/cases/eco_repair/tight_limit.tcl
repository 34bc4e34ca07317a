# The grade's settings with an ECO cell limit one above what the grade's patch adds and removes (269 - 2)
source flow/config_fast
set eco_cell_limit 268
