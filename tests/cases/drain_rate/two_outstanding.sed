# ============================================================================
# two_outstanding.sed    Drainer limited to two outstanding bursts
# ============================================================================
s/^\(  localparam int OUTSTANDING_LIMIT = \)32;/\12;/
