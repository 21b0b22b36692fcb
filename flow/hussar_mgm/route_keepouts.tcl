# Routing keep-outs of hussar_mgm

# Take most of Metal2 to Metal5 out of the channels between neighbouring tiles.
# The south SRAMs' buses then cross their own tile on TopMetal1, as planned,
# instead of crowding into the channels, which cannot hold them.
set block [ord::get_db_block]
set tiles {}
foreach path {left up upleft upright} {
  lappend tiles [$block findInst u_tile_$path]
}
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
  set a [$west getBBox]
  set b [$east getBBox]
  set region [lmap value [list [$a xMax] [$a yMin] [$b xMin] [$a yMax]] {ord::dbu_to_microns $value}]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 0.9
  }
}
puts "keep-outs: routing cut to a tenth on Metal2 to Metal5 in [expr {[llength $tiles] - 1}] channels between tiles"
