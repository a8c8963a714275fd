# ============================================================================
# clock_tree.tcl    Clock tree of core_clk
# ============================================================================
# Sourced ahead of the tree builder, whose options it sets through CTS_ARGS.
# Clock wires are already estimated on M5 (set_rc.tcl).

# LVT buffers only, led by a BUFx12f root
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set root_buffer  BUFx12f_ASAP7_75t_L

# In ps. Without a bound the builder spends skew on the data paths. Port
# registers must sit within 30 ps of the mean arrival, and the clock pins'
# slew within 60 ps at the typical corner.
set max_skew 30
set max_slew 60

set ::env(CTS_ARGS) [list \
  -buf_list $tree_buffers \
  -root_buf $root_buffer \
  -max_skew $max_skew \
  -max_slew $max_slew]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The 77 gates of the RTL are leaves of the tree, balanced with the free
# branches. The mask's 32 slot gates hang below its write gate. Count them
# so that a lost gate shows in the log.

set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
puts "clock_tree: $gates clock gates, skew bound $max_skew ps, slew $max_slew ps"
