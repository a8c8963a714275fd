# ============================================================================
# cut_row.sed    Voltage table cut short inside a row
# ============================================================================
# Deliberate test input for the drop maps. The table stops at row 1000,
# which loses its voltage field, as a table cut short while being written.
1000{
  s/,[^,]*$//
  q
}
