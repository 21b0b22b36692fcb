# Top scan chain stitch

# Place once without the chains
# Every pin is placed by hand, so the flow skips its first global placement,
# and the stitch would find every flop at the origin.
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [file normalize [info script]]] .. scripts scan_stitch.tcl]

set block [ord::get_db_block]
set data_pin $::env(SCAN_DATA_PIN)

proc is_first_stage {inst} {
    return [regexp -- $::env(SCAN_NOT_LAST) [$inst getName]]
}

# Find the flop whose data pin a net feeds
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $::env(SCAN_DATA_PIN)} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Move a synchronizer's first stage off the end of its chain
# A scan output driven straight from a first stage looks like an unsynchronized
# crossing, so the last two flops trade places.
foreach chain $::env(SCAN_CHAINS) {
    lassign $chain scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set before ""
    set previous ""
    set last ""
    while {[set flop [next_flop $net]] ne ""} {
        set before $previous
        set previous $last
        set last $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {$last eq "" || ![is_first_stage $last]} continue
    if {$previous eq "" || [is_first_stage $previous]} {
        error "scan stitch: chain $scan_in cannot end off a synchronizer"
    }
    set into [expr {$before eq "" ? [[$block findBTerm $scan_in] getNet] : [[$before findITerm Q] getNet]}]
    set last_q [[$last findITerm Q] getNet]
    set previous_q [[$previous findITerm Q] getNet]
    set out_pin ""
    foreach iterm [$last_q getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$last getName]
            && [[$iterm getMTerm] getName] ne $data_pin && [string match scan_out_buffer_* [[$iterm getInst] getName]]} {
            set out_pin $iterm
        }
    }
    if {$out_pin eq ""} {
        error "scan stitch: no scan output buffer behind [$last getName]"
    }
    foreach pin [list [$last findITerm $data_pin] [$previous findITerm $data_pin] $out_pin] {
        $pin disconnect
    }
    [$last findITerm $data_pin] connect $into
    [$previous findITerm $data_pin] connect $last_q
    $out_pin connect $previous_q
    puts "Scan chain $scan_in now ends on [$previous getName] instead of [$last getName]"
}
