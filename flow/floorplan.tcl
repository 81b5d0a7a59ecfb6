source flow/settings.tcl

# DESIGN
read_views slow
read_verilog $build_dir/synth.v
link_design $level
read_sdc constraints/$level.sdc
read_rc

# DIE AND ROWS
# The core fills the die but for what whole rows and sites leave: a partition's
# macros lie flush with its edges, and the top's supply comes in on its straps
# rather than a ring.
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch [dict get $track_pitch x] -y_offset 0 -y_pitch [dict get $track_pitch y]
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMax] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]
set die_y [lindex $die_area 3]

# Instances of a master, in the order of their names' numbers (u_ram2 before u_ram10).
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { dict set found [$inst getName] $inst }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]
}

if {$level eq "trk_ant"} {
    # Two-port macros in one column against the core's east and south edges, mirrored
    # so that their pins face north into a pin channel. Macro 0 lies nearest the
    # engines and macro 3, whose write port takes the gain loader, nearest the
    # link on the south edge.
    lassign [master_size $sram_2p] width height
    set channel [dict get $sram_column channel]
    set x [expr {$core_x - $width}]
    set rams [instances_of $sram_2p]
    set slot [llength $rams]
    foreach inst $rams {
        incr slot -1
        set y [expr {$core_y + $slot * ($height + $channel)}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX
    }
    set halo [dict get $sram_column halo]
    # Rows keep 3 um from the macros' edges. Rows up to the edges put the cells'
    # NWell within 1.8 um of the macros' own, on another net, which breaks NW.b1.
    cut_rows -halo_width_x $halo -halo_width_y [dict get $sram_column halo_y]
} else {
    # Partitions in a row along the north edge, all R0, so that their pins keep
    # the correlator's order.
    lassign [master_size trk_ant] width height
    set y [expr {$die_y - $partition_gap_north - $height}]
    foreach inst [instances_of trk_ant] x $partition_x {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    }

    # Single-port macros in the south strip: two blocks of two facing rows of
    # three, the lower row mirrored so that both rows' pins face the channel.
    lassign [master_size $sram_1p] width height
    set bottom [dict get $sram_strip bottom]
    set spacing [dict get $sram_strip spacing]
    set upper_y [expr {$bottom + $height + [dict get $sram_strip facing_channel]}]
    set slots {}
    foreach block_x [dict get $sram_strip blocks] {
        foreach row {0 1} {
            for {set column 0} {$column < 3} {incr column} {
                lappend slots [list [expr {$block_x + $column * ($width + $spacing)}] $row]
            }
        }
    }
    foreach inst [instances_of $sram_1p] slot $slots {
        lassign $slot x row
        if {$row == 0} {
            place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation MX
        } else {
            place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0
        }
    }
    # Rows keep a few microns from the macros' edges, so that the router can
    # reach the pins on the upper row's south edge.
    cut_rows -halo_width_x [dict get $sram_strip halo] -halo_width_y [dict get $sram_strip halo_y]

    # KEEP-OUTS
    # Soft blockages keep the placer's logic out of the middle of each facing
    # channel and out of the corridor above each block, which carry the memory
    # buses and the partitions' links, and out of the channels between the
    # partitions and the strip above them, which hold only port buffers, and
    # out of the channel east of the partitions, which carries the stream to
    # its pins. Left open, that channel took the packer's whole FIFO, 393
    # registers in a column 50 um wide, and global routing overflowed there.
    # Strips along the macros' pins stay open for the read registers.
    set keepouts [dict get $sram_strip keepouts]
    set strip [dict get $sram_strip pin_strip]
    set block_width [expr {3 * $width + 2 * $spacing}]
    set corridor_top [expr {$die_y - $partition_gap_north - [lindex [master_size trk_ant] 1]}]
    set boxes {}
    foreach block_x [dict get $sram_strip blocks] {
        set x1 [expr {$block_x + $block_width}]
        if {"channel" in $keepouts} {
            lappend boxes [list $block_x [expr {$bottom + $height + $strip}] $x1 [expr {$upper_y - $strip}]]
        }
        if {"corridor" in $keepouts} {
            lappend boxes [list $block_x [expr {$upper_y + $height}] $x1 $corridor_top]
        }
    }
    set east_edge [expr {[lindex $partition_x end] + [lindex [master_size trk_ant] 0]}]
    if {"north" in $keepouts} {
        lappend boxes [list 0 $corridor_top $east_edge $die_y]
    }
    if {"east" in $keepouts} {
        lappend boxes [list $east_edge $corridor_top [lindex $die_area 2] [expr {$die_y - $partition_gap_north}]]
    }
    foreach box $boxes {
        lassign [lmap value $box { expr {int(round($value * $micron))} }] x0 y0 x1 y1
        [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
    }

    # FENCES
    # The write bus drives all four partitions' links, so its registers are
    # fenced near the middle of their pins rather than beside the AHB slave.
    dict for {name fence} $fences {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        lassign [lmap value [dict get $fence box] { expr {int(round($value * $micron))} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            foreach pattern [dict get $fence cells] {
                if {[string match $pattern [$inst getName]]} { $group addInst $inst; incr members; break }
            }
        }
        puts "floorplan: $members cells fenced in $name"
    }
}

# SCAN FLOPS
# Flops become scan flops before the grid is built, because the swap has been
# seen to crash once it exists.
source flow/scan.tcl
scan_swap

# PINS AND GRID
source flow/pins.tcl
source flow/pdn.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
