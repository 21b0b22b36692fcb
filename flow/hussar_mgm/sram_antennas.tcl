# Antenna diodes at the SRAMs' inputs
#
# The SRAM's own wire behind an input pin already takes up to 70 of the
# cumulative metal limit of 200 over the gates inside the macro (A_ADDR[5],
# ANTENNAMAXAREACAR in the SRAM's LEF), and the router sees that wire only
# through the abstract's figures. A diode goes beside each SRAM input that a
# tie cell does not drive, just outside the pin's edge and past the macro
# halo, so that it joins the pin on the lower metals whatever way the net is
# routed later. Where a repair later puts a buffer between the diode and the
# pin, route_antennas.tcl adds another after routing.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin A
set sram_diodes 0
set offset [ord::microns_to_dbu 6.0]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mgm_tile"} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![$iterm isInputSignal]} continue
    # A tied input is left out: the flow's tie repair would give the diode a
    # tie cell of its own, off the pin's net
    set tied 0
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    lassign [$iterm getAvgXY] found x y
    # Step out of the macro across the edge nearest to the pin
    set distances [list \
      [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
      [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    switch [lindex [lsort -integer -stride 2 -index 0 $distances] 1] {
      west  { set x [expr {[$box xMin] - $offset}] }
      east  { set x [expr {[$box xMax] + $offset}] }
      south { set y [expr {[$box yMin] - $offset}] }
      north { set y [expr {[$box yMax] + $offset}] }
    }
    set diode [odb::dbInst_create $block $diode_master "sram_antenna_$sram_diodes"]
    [$diode findITerm $diode_pin] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr sram_diodes
  }
}

# Join the supplies and legalize
global_connect
detailed_placement
check_placement -verbose
puts "antennas: $sram_diodes diodes beside the SRAMs' inputs that no tie cell drives"
