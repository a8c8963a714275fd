# ============================================================================
# owned_column_shifted.sed    Setup owns the column after the tile's own
# ============================================================================
s/^  assign skip_x        = tile_id\[1:0\] - range_first_x\[1:0\];$/  assign skip_x        = tile_id[1:0] + 2'd1 - range_first_x[1:0];/
