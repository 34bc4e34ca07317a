# The grade's settings with a 10 ps setup margin for the ECO's repair, as the clock tree and global route keep
source flow/config_fast
set eco_setup_margin 10
