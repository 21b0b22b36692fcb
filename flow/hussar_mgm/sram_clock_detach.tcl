# Detach the SRAM clock pins before the clock tree

# Take the SRAMs off their clock nets, so that the tree builder gives them no
# macro tree of their own; the attach step after the tree hangs them on it
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "clock: detached [llength $::sram_clock_pins] SRAM clock pins"
