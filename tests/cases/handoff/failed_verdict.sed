# ============================================================================
# failed_verdict.sed    Sign-off report whose run did not pass
# ============================================================================
# Deliberate test input for the hand-off check
0,/"verdict": "PASS"/s/"verdict": "PASS"/"verdict": "FAIL"/
