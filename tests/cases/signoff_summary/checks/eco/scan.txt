chain  3 core_clk   1486 registers: MISS
SCAN FAIL: 1 chains
RESULT FAIL (exit 1)
