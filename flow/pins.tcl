# Pitches in tracks: the partition's north pins every 4.8 um, so that its 190 pins
# span 907 um, and its south pins every 1.92 um within the west strip.
set track_x [dict get $track_pitch x]
set track_y [dict get $track_pitch y]
set north_pitch [expr {10 * $track_x}]
set north_start [expr {20 * $track_x}]
set south_pitch [expr {4 * $track_x}]
set south_start [expr {20 * $track_x}]

# Pins along one edge from start by pitch, each on the nearest track.
proc place_row {bits layer edge start pitch {size {0.3 1.0}}} {
    global die_area track_pitch
    lassign $die_area x0 y0 x1 y1
    set track [dict get $track_pitch [expr {$edge eq "west" ? "y" : "x"}]]
    set position $start
    foreach bit $bits {
        set position [expr {round($position / $track) * $track}]
        switch $edge {
            north { set location [list $position $y1] }
            south { set location [list $position $y0] }
            west  { set location [list $x0 $position] }
        }
        place_pin -pin_name $bit -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

if {$level eq "trk_ant"} {
    place_row [port_bits $correlator_ports] [dict get $pin_layers trk_ant north] north $north_start $north_pitch
    place_row [port_bits $partition_south_ports] [dict get $pin_layers trk_ant south] south $south_start $south_pitch
} else {
    # Each antenna's pins stand right above its partition's own pins.
    foreach n {0 1 2 3} x $partition_x {
        place_row [port_bits $correlator_ports a${n}_] [dict get $pin_layers trk_bank north] north \
            [expr {$x + $north_start}] $north_pitch
    }

    # The stream's 67 pins share the 50 um east channel on two layers, a track apart.
    set stream [port_bits $stream_ports]
    set x [expr {(floor([lindex $die_area 2] / $track_x) - 10 - [llength $stream]) * $track_x}]
    set index 0
    foreach bit $stream {
        set layer [expr {$index % 2 ? "Metal2" : "Metal4"}]
        place_pin -pin_name $bit -layer $layer -location [list [expr {$x + $index * $track_x}] [lindex $die_area 3]] \
            -pin_size {0.3 1.0} -force_to_die_boundary
        incr index
    }

    # West edge, north to south within the south strip, next to the clock hub
    set west [port_bits $west_ports]
    set pitch [expr {5 * $track_y}]
    set top_y [expr {round(331.0 / $track_y) * $track_y}]
    place_row $west [dict get $pin_layers trk_bank west] west $top_y [expr {-$pitch}] {1.0 0.3}
}
