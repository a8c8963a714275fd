# ============================================================================
# lane_popped_dropped.sed    Reader that may choose a lane just popped
# ============================================================================
s/^      lane_popped      <= word_ready & word_valid;$/      lane_popped      <= 4'd0;/
