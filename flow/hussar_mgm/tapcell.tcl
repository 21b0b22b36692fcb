# Rows and keep-outs of hussar_mgm

# Keep each macro's soft blockage to its halo
# The macro placer stretches the blockages of the east column into its south
# channel and strip, where the capture regions of its SRAMs lie.
set block [ord::get_db_block]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set trimmed 0
foreach blockage [$block getBlockages] {
  set inst [$blockage getInstance]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  set macro [$inst getBBox]
  if {[$box xMin] < [$macro xMin] - $halo_x || [$box xMax] > [$macro xMax] + $halo_x ||
      [$box yMin] < [$macro yMin] - $halo_y || [$box yMax] > [$macro yMax] + $halo_y} {
    odb::dbBlockage_destroy $blockage
    incr trimmed
  }
}

# Cut the rows 5 um clear of every macro, and drop pieces under 14 um
cut_rows -halo_width_x 5.0 -halo_width_y 5.0 -row_min_width 14.0

# Cover each channel under 40 um between two macros with a soft blockage, so that
# global placement leaves it to the buffers of later repair
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channel_max [ord::microns_to_dbu 40.0]
set count 0
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    set gap_x [expr {[$b xMin] - [$a xMax]}]
    set gap_y [expr {[$b yMin] - [$a yMax]}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$gap_x > 0 && $gap_x < $channel_max && $overlap_y > 0} {
      set region [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {$gap_y > 0 && $gap_y < $channel_max && $overlap_x > 0} {
      set region [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
    } else {
      continue
    }
    create_blockage -region [lmap value $region {ord::dbu_to_microns $value}] -soft
    incr count
  }
}
puts "keep-outs: $trimmed blockages beyond the macro halos removed, rows cut 5 um around [llength $macros] macros, $count channels soft-blocked"
