// ============================================================================
// bin_probe_pkg.sv    Write-buffer activity seen by the SRAM models
// ============================================================================

package bin_probe_pkg;

  // Per-lane write counts
  // The write-buffer model adds one for every word written, so the bench can
  // time records at the buffers without reaching into the design.
  longint unsigned wbuf_write_count [8];
  longint unsigned wbuf_last_write_time [8];

  // Per-lane read counts, one for every word fetched on the fabric side
  longint unsigned wbuf_read_count [8];

endpackage
