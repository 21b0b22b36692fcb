# Antenna diodes at the tiles

# The tile abstract carries no antenna model that the router can trust, so a
# diode goes beside each tile input and beside each gate that a tile drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin A
set count 0

proc add_diode {block master pin net x y} {
    upvar count count
    set diode [odb::dbInst_create $block $master "tile_antenna_$count"]
    [$diode findITerm $pin] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr count
}

# Place diodes for the inputs just outside the tile's pin edge
set offset [ord::microns_to_dbu 6.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mgm_tile"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $block $diode_master $diode_pin $net $x [expr {[$box yMax] + $offset}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $block $diode_master $diode_pin $net $x $y
            }
        }
    }
}

# Join the supplies and legalize
global_connect
detailed_placement
check_placement -verbose
puts "antennas: $count diodes beside the tiles' pins and the gates they drive"
