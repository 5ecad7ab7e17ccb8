# every pin is moved onto its track and the die edge on purpose, which PPL-0070 would report one by one
suppress_message PPL 70

# port names of a group, lowest bit first
proc ports_like {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list $name $bit]
        }
    }
    lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 0 }
}

proc on_track {x offset pitch} {
    expr {$offset + $pitch * round(($x - $offset) / $pitch)}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# south edge: samples west to east, valid and clock at the middle
set ffe_bits [ports_like {ffe_data\[*\]}]
set south [concat [lrange $ffe_bits 0 255] ffe_valid clk [lrange $ffe_bits 256 end]]
set south_pitch [expr {($core_right - $core_left) / [llength $south]}]
set index 0
foreach name $south {
    set x [expr {$core_left + ($index + 0.5) * $south_pitch}]
    if {$index % 2 == 0 && $name ni {clk ffe_valid}} {
        place_pin -pin_name $name -layer M3 -location [list [on_track $x 0.009 0.036] 0] -force_to_die_boundary
    } else {
        place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] 0] -force_to_die_boundary
    }
    set south_x($name) $x
    incr index
}

# north edge: each symbol above its sample
foreach name [ports_like {fec_symbols\[*\]}] {
    regexp {\[(\d+)\]$} $name -> bit
    set sample [expr {$bit / 2}]
    set x $south_x([lindex $ffe_bits [expr {8 * $sample + 2 + 3 * ($bit % 2)}]])
    place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] $die_top] -force_to_die_boundary
}
place_pin -pin_name fec_valid -layer M5 -location [list [on_track $south_x(ffe_valid) 0.012 0.048] $die_top] \
    -force_to_die_boundary

# lower west edge: register slice, reset, clock enable and scan
set west [concat rst_n clk_en scan_en scan_in [ports_like cfg_*] [ports_like sts_*] scan_out]
set y [expr {$core_bottom + 1.0}]
foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 [on_track $y 0.012 0.048]] -force_to_die_boundary
    set y [expr {$y + 0.192}]
}
