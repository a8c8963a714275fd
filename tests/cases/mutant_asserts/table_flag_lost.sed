# ============================================================================
# table_flag_lost.sed    Issue stage that holds a table entry unflagged
# ============================================================================
s/^      held_table  <= table_grant;$/      held_table  <= 1'b0;/
