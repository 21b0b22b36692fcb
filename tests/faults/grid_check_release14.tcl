# Grid check on release 1.4's floorplan

# Run the top's grid check on the floorplan database of release 1.4 named by
# FLOORPLAN_ODB, on its own 2.28 um TopMetal1 tracks or, with TRUE_PITCH=1, on
# tracks at the layer's 3.28 um pitch. Both must fail: the first for the track
# pitch, the second for the share that its straps 30 um apart leave.
read_db $::env(FLOORPLAN_ODB)

# Replace the TopMetal1 tracks when asked
if {[info exists ::env(TRUE_PITCH)] && $::env(TRUE_PITCH)} {
  set block [ord::get_db_block]
  odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer TopMetal1]]
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
}

# Report the check's error and exit with it
if {[catch {source [file join [file dirname [file normalize [info script]]] .. .. flow hussar_mgm pdn_check.tcl]} message]} {
  puts "grid check: FAIL, $message"
  exit 1
}
puts "grid check: passed"
