# ============================================================================
# clock_tree.tcl    Clock trees of core_clk and axi_clk
# ============================================================================
# Sourced ahead of the tree builder, whose options it sets through CTS_ARGS.
# Clock wires are estimated on M5 (set_rc.tcl).

# LVT buffers only, led by a BUFx12f root
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set root_buffer  BUFx12f_ASAP7_75t_L

# In ps. Port registers must sit within 30 ps of the mean arrival, and the
# clock pins' slew within 60 ps at the typical corner.
set max_skew 30
set max_slew 60

set ::env(CTS_ARGS) [list \
  -buf_list $tree_buffers \
  -root_buf $root_buffer \
  -max_skew $max_skew \
  -max_slew $max_slew]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tiles carry their own insertion delay in their views, and the builder
# drives them from a branch that arrives that much earlier. An SRAM on the
# same branch would be clocked about 200 ps ahead of its pointer and data
# registers, so each SRAM clock pin leaves its net here and joins the
# register tree beside it after the build (clock_tree_post.tcl).

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "bin_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock_tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree, skew bound $max_skew ps, slew $max_slew ps"
