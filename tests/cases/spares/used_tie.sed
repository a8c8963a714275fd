# ============================================================================
# used_tie.sed    Lists a tie among the used spares of a summary
# ============================================================================
# Deliberate test input for the spare tables. The used column is the last
# of a cluster's line, and the first inverter among its names becomes the
# cluster's high tie.
s/\(\tspare_[a-z0-9_]*\)_inv_0\(,[^\t]*\)\{0,1\}$/\1_tiehi_0\2/
