# ============================================================================
# short_cluster.sed    Takes one cell off a cluster of a spare summary
# ============================================================================
# Deliberate test input for the spare tables. The second line of the
# summary is its first cluster, whose size stands before its used spares.
2s/\t22\t\([^\t]*\)$/\t21\t\1/
