# The first two-input AND that synthesis made becomes an OR on the same pins.
0,/^ AND2x2_ASAP7_75t_L _/s/^ AND2x2_ASAP7_75t_L _/ OR2x2_ASAP7_75t_L _/
