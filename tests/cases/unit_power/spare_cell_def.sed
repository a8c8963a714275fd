# ============================================================================
# spare_cell_def.sed    Places a buffer on no net in a routed DEF
# ============================================================================
/^COMPONENTS [0-9]* ;$/a\
    - spare_buffer_0 BUFx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 50004 50040 ) N ;
