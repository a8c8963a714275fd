# ============================================================================
# stale_log.sed    Drop log that disagrees with its voltage table
# ============================================================================
# Deliberate test input for the drop maps. The log's worst drop is raised
# to 3 mV, which no pin of the table reaches, as a log left from another
# run beside a newer table.
s/^Worstcase IR drop: .*/Worstcase IR drop: 3.00e-03 V/
