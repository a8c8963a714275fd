# ============================================================================
# tile_liberty.sed    Tile Liberty with one delay table changed
# ============================================================================
# Deliberate test input for the hand-off check. The first value of the
# first table gains a leading 9, as in a view written again after sign-off.
0,/values("[0-9]/s/values("\([0-9]\)/values("9\1/
