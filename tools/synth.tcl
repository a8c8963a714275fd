# ============================================================================
# synth.tcl    Synthesis of one level to ASAP7 cells
# ============================================================================

# Options
set level      ""
set file_list  ""
set sdc_file   ""
set out_dir    ""
set parameters {}
set extra_libs {}
set blackboxes {}

foreach {option value} $argv {
  switch -- $option {
    -level    { set level $value }
    -files    { set file_list $value }
    -sdc      { set sdc_file $value }
    -out      { set out_dir $value }
    -param    { lappend parameters $value }
    -lib      { lappend extra_libs $value }
    -blackbox { lappend blackboxes $value }
    default   { error "synth.tcl: unknown option $option" }
  }
}
foreach {name value} [list -level $level -files $file_list -sdc $sdc_file -out $out_dir] {
  if {$value eq ""} {
    error "synth.tcl: $name is missing; give -level NAME -files LIST -sdc FILE -out DIR\
      and optionally -param NAME=VALUE, -lib FILE and -blackbox NAME"
  }
}

set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================
# Slow corner only. LVT comes first, so it sets the flops and the units, and
# SLVT is free for late logic. RVT is read for the constraints' port drivers
# and is never used.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach vt {LVT SLVT RVT} {
  read_liberty \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach lib $extra_libs {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# ----------------------------------------------------------------------------
# Cells barred
# ----------------------------------------------------------------------------
# The platform's thin cells, scan flops (swapped in after the floorplan),
# DFFHQx4 (no scan twin), latches and flops with set or clear, the slow full
# adder, every RVT cell, and SLVT for sequential cells, so that flops and
# clock gates stay LVT.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  FAx1_ASAP7*
  *_ASAP7_75t_R
  DFF*_ASAP7_75t_SL
}

# ============================================================================
# Design
# ============================================================================

set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend sources $line
  }
}
close $list_channel

set rtl_options [list -top $level]
foreach parameter $parameters {
  lappend rtl_options -parameter $parameter
}
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# Registers keep their names and polarity, so that the sign-off's register
# check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module is built within its own borders, so that cells count by the
# unit that the RTL gives them. Optimising across the borders regrouped the
# evaluators' sign tests into the mask and gained nothing in area or timing.
set_keep_hierarchy -all

read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Synthesis
# ============================================================================

file mkdir $out_dir
synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_estimate > $out_dir/synth_estimate.txt
stat > $out_dir/synth_stat.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
write_netlist -flat -paths $out_dir/synth.v
