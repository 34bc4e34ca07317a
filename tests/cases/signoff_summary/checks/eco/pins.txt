PINS CHECK PASS: 387 pins as recorded
RESULT PASS
