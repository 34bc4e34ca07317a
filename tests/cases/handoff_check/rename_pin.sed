# trap_ready becomes trap_ready_renamed in the LEF copy
s/^\(  PIN\|  END\) trap_ready$/\1 trap_ready_renamed/
