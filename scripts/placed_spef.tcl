# ============================================================================
# placed_spef.tcl    Placement-estimate parasitics of one level
# ============================================================================

foreach name {SPEF_DEF SPEF_LEFS SPEF_LIBS SPEF_SDC SPEF_RC SPEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "placed_spef: $name is not set"
  }
}
foreach file [concat $::env(SPEF_DEF) $::env(SPEF_LEFS) $::env(SPEF_LIBS) $::env(SPEF_SDC) $::env(SPEF_RC)] {
  if {![file readable $file]} {
    error "placed_spef: missing input $file"
  }
}

foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
read_def $::env(SPEF_DEF)

# The clocks mark the clock nets, which the level's RC settings price apart
set sdc_mode flow
read_sdc $::env(SPEF_SDC)
source $::env(SPEF_RC)

file delete -force $::env(SPEF_OUT)
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
  error "placed_spef: no parasitics written to $::env(SPEF_OUT)"
}
