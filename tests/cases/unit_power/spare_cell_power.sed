# ============================================================================
# spare_cell_power.sed    Adds the spare buffer's leakage to a power table
# ============================================================================
$a\
spare_buffer_0\tBUFx2_ASAP7_75t_L\t0.0\t0.0\t1.2e-09\t1.2e-09
