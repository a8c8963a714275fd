# ============================================================================
# trailer_length_stale.sed    Reader loads the length of long segments only
# ============================================================================
s/^          request_length_next = record_words\[choice\];$/          if (!short_open[choice]) request_length_next = record_words[choice];/
