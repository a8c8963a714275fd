# ============================================================================
# libraries.tcl    ASAP7 Liberty files of one corner
# ============================================================================

# Corner tags are the kit's: SS (slow), FF (fast) and TT (typical).
proc corner_libraries {tag} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach vt {LVT SLVT RVT} {
    lappend libraries \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $libraries
}
