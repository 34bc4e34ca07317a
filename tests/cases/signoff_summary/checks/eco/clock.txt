RESULT PASS
