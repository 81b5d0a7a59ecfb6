# Holds a placed level and the flow's settings to the floorplan and scan
# targets. Run in OpenROAD with FLOW_LEVEL and CHECK_DEF set; every miss is
# printed, and any miss or unreadable input ends with exit status 1.

set misses 0
proc miss {text} {
    global misses
    puts "FAIL $text"
    incr misses
}
proc pass {text} { puts "ok   $text" }
proc fatal {text} {
    puts "FAIL $text"
    exit 1
}

# Any error below, in the inputs or in the checks, ends as a miss.
if {[catch {

# INPUTS
if {[catch {
    source flow/settings.tcl
    source flow/scan.tcl
    set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/$level.limits.toml"}]
    set handle [open $limits_file]
    set limits [read $handle]
    close $handle
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    if {$level eq "trk_bank"} { read_lef $build_root/trk_ant/trk_ant.lef }
    read_def $::env(CHECK_DEF)
} message]} {
    fatal "cannot read the inputs: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fatal "no placed design in $::env(CHECK_DEF)" }
set micron [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::micron)} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
set tolerance 1.0

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
if {$die ne [lmap value $die_area { expr {double($value)} }]} { miss "die $die, settings give $die_area" } else { pass "die $die" }

# MACROS
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
proc by_master {name} {
    set found {}
    foreach inst $::macros { if {[[$inst getMaster] getName] eq $name} { dict set found [$inst getName] $inst } }
    lmap key [lsort -dictionary [dict keys $found]] { dict get $found $key }
}

# Keep-outs: each macro with its halo (west) and pin channel (north in the
# partition, the facing channel at the top) is free of standard cells.
set keepouts {}
if {$level eq "trk_ant"} {
    set rams [by_master $sram_2p]
    if {[llength $rams] != 4} { miss "[llength $rams] two-port macros, 4 planned" }
    set halo [dict get $sram_column halo]
    set channel [dict get $sram_column channel]
    set previous_top ""
    foreach inst [lreverse $rams] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set name [$inst getName]
        if {[$inst getOrient] ne "MX"} { miss "$name is [$inst getOrient], MX puts its pins north" }
        if {abs([lindex $core 2] - $x1) > $tolerance} { miss "$name ends at x $x1, not at the east edge" }
        if {$previous_top eq "" && abs([lindex $core 1] - $y0) > $tolerance} { miss "$name starts at y $y0, not at the south edge" }
        if {$previous_top ne "" && $y0 - $previous_top < $channel - $tolerance} { miss "$name leaves a channel of [expr {$y0 - $previous_top}] um" }
        set previous_top $y1
        lappend keepouts [list $name [expr {$x0 - $halo}] $y0 $x1 $y1]
    }
    pass "two-port macros checked in one column"
    set strip_east [expr {[lindex [lindex $keepouts 0] 1]}]
} else {
    set partitions [by_master trk_ant]
    set partition_height [lindex [dict get $floorplan trk_ant die] 3]
    set expected_y [expr {$die_y1 - $partition_gap_north - $partition_height}]
    foreach inst $partitions x $partition_x {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {[$inst getOrient] ne "R0"} { miss "[$inst getName] is [$inst getOrient], not R0" }
        if {abs($x0 - $x) > $tolerance || abs($y0 - $expected_y) > $tolerance} { miss "[$inst getName] at $x0 $y0, planned $x $expected_y" }
        lappend keepouts [list [$inst getName] $x0 $y0 $x1 $y1]
    }
    if {[llength $partitions] != 4} { miss "[llength $partitions] partitions, 4 planned" }
    set rams [by_master $sram_1p]
    if {[llength $rams] != 12} { miss "[llength $rams] single-port macros, 12 planned" }
    foreach inst $rams {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set lower [expr {$y0 < [dict get $sram_strip bottom] + 60}]
        set orient [expr {$lower ? "MX" : "R0"}]
        if {[$inst getOrient] ne $orient} { miss "[$inst getName] is [$inst getOrient], $orient faces the channel" }
        if {$y1 > $expected_y} { miss "[$inst getName] reaches into the partitions' row" }
        set halo [dict get $sram_strip halo]
        lappend keepouts [list [$inst getName] [expr {$x0 - $halo}] $y0 [expr {$x1 + $halo}] $y1]
    }
    pass "partitions and single-port macros checked"
}

set intruders 0
foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout name k0 l0 k1 l1
        if {$x0 < $k1 - 0.01 && $x1 > $k0 + 0.01 && $y0 < $l1 - 0.01 && $y1 > $l0 + 0.01} {
            if {$intruders < 5} { miss "[$inst getName] lies in the keep-out of $name" }
            incr intruders
        }
    }
}
if {$intruders} { miss "$intruders cells in keep-outs" } else { pass "keep-outs free of cells" }

# CHANNELS
# Each gap between neighbouring partitions, west to east, against the widest
# channel that the requirements allow.
if {$level eq "trk_bank"} {
    set channel_limit 50.0
    set spans {}
    foreach inst $partitions {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend spans [list $x0 $x1 [$inst getName]]
    }
    set spans [lsort -real -index 0 $spans]
    foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
        set width [expr {[lindex $east 0] - [lindex $west 1]}]
        set text [format "channel %s to %s: %.1f um" [lindex $west 2] [lindex $east 2] $width]
        if {$width < 0 || $width > $channel_limit} { miss "$text, limit $channel_limit um" } else { pass $text }
    }
}

# UTILIZATION
# Standard-cell area without fill, taps or decap, over the core less the
# macros' footprints with their halos and channels.
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {fill|decap|tap|antenna} [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set footprint 0.0
foreach keepout $keepouts {
    lassign $keepout name k0 l0 k1 l1
    set height [expr {$level eq "trk_ant" ? $l1 - $l0 + [dict get $sram_column channel] : $l1 - $l0}]
    set footprint [expr {$footprint + ($k1 - $k0) * $height}]
}
lassign $core c0 d0 c1 d1
set free [expr {($c1 - $c0) * ($d1 - $d0) - $footprint}]
set utilization [expr {100.0 * $cell_area / $free}]
set limit [dict get $utilization_limit $level]
set figures [format "%.0f um2 of cells over %.0f um2 free: %.1f%%" $cell_area $free $utilization]
if {$utilization > $limit} { miss "utilization $figures, limit $limit%" } else { pass "utilization $figures" }

# PINS
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list {*}[box_um $box] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
# The named ports' bits lie on one edge, in order along it.
proc check_row {bits edge axis direction label {x_limit ""}} {
    global die_x0 die_y0 die_x1 die_y1 tolerance
    set last ""
    set wrong 0
    foreach bit $bits {
        set shape [pin_box $bit]
        if {$shape eq ""} { miss "$label: $bit is not placed"; incr wrong; continue }
        lassign $shape x0 y0 x1 y1 layer
        set on_edge [dict get [list north [expr {abs($y1 - $die_y1) < $tolerance}] south [expr {abs($y0 - $die_y0) < $tolerance}] \
            west [expr {abs($x0 - $die_x0) < $tolerance}]] $edge]
        if {!$on_edge} { miss "$label: $bit is not on the $edge edge"; incr wrong }
        set position [expr {$axis eq "x" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        if {$last ne "" && ($position - $last) * $direction <= 0} { miss "$label: $bit is out of order"; incr wrong }
        if {$x_limit ne "" && $x1 > $x_limit} { miss "$label: $bit lies east of the west strip"; incr wrong }
        set last $position
    }
    if {!$wrong} { pass "$label: [llength $bits] pins in order on the $edge edge" }
    return $last
}

if {$level eq "trk_ant"} {
    check_row [port_bits $correlator_ports] north x 1 "correlator ports"
    check_row [port_bits $partition_south_ports] south x 1 "link, clock, reset and scan ports" $strip_east
} else {
    set last ""
    foreach n {0 1 2 3} {
        set last_bit [lindex [port_bits $correlator_ports a${n}_] end]
        set first [lindex [pin_box [lindex [port_bits $correlator_ports a${n}_] 0]] 0]
        if {$last ne "" && $first ne "" && $first <= $last} { miss "antenna $n starts west of antenna [expr {$n - 1}]" }
        set last [check_row [port_bits $correlator_ports a${n}_] north x 1 "antenna $n ports"]
    }
    set stream [port_bits $stream_ports]
    set first [lindex [pin_box [lindex $stream 0]] 0]
    if {$first ne "" && $first <= $last} { miss "the stream does not follow antenna 3" }
    set index 0
    set wrong 0
    foreach bit $stream {
        set shape [pin_box $bit]
        if {$shape eq "" || abs([lindex $shape 3] - $die_y1) > $tolerance} { miss "stream: $bit is not on the north edge"; incr wrong; continue }
        if {$index && [lindex $shape 0] <= $previous} { miss "stream: $bit is out of order"; incr wrong }
        set previous [lindex $shape 0]
        incr index
    }
    if {!$wrong} { pass "stream: [llength $stream] pins in order last on the north edge" }
    check_row [port_bits $west_ports] west y -1 "clock, AHB, rate, test and reset ports"
}

# ROUTING LAYERS
# The settings' top signal layer and the pins' layers against the limits, and
# no supply wire above the top supply layer.
proc layer_level {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] || ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    fatal "no routing layers in $limits_file"
}
set highest [lindex [split [dict get $routing_layers $level signal] -] end]
if {$highest ne $top_layer} { miss "signals route up to $highest, the limit is $top_layer" } else { pass "signals route up to $top_layer" }
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shape [pin_box [$bterm getName]]
    if {$shape eq ""} { miss "[$bterm getName] is not placed"; continue }
    if {[layer_level [lindex $shape 4]] > [layer_level $top_layer]} { incr high_pins }
}
if {$high_pins} { miss "$high_pins signal pins above $top_layer" } else { pass "signal pins on $top_layer or below" }
set high_supply 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" && [$box getTechVia] ne "NULL"} { set layer [[$box getTechVia] getTopLayer] }
            if {$layer eq "NULL" && [$box getBlockVia] ne "NULL"} { set layer [[$box getBlockVia] getTopLayer] }
            if {[$layer getRoutingLevel] > [layer_level $top_supply_layer]} { incr high_supply }
        }
    }
}
if {$high_supply} { miss "$high_supply supply shapes above $top_supply_layer" } else { pass "supply on $top_supply_layer or below" }

# SCAN CHAINS
# Each chain runs from its scan input through scan flops to its scan output,
# within one clock tree, and never ends on a synchronizer's first stage. Every
# scan flop lies on a chain.
set chains [dict get $scan_chains $level]
set first_port [dict get $scan_first_port $level]
set scan_masters [dict values $scan_twins]
set on_chains 0

# The next scan flop on a net, or the scan output, through the buffers, delay
# cells and inverters that repair adds: the flop's instance (empty at the
# output) and the net reached.
proc scan_load {net {depth 0}} {
    global scan_masters
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list "" $net] }
    }
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && $master in $scan_masters} { return [list $inst $net] }
        if {[regexp {^sg13g2_(buf_|dlygate)} $master]} { lappend buffers [[$inst findITerm X] getNet] }
        if {[regexp {^sg13g2_inv_} $master]} { lappend buffers [[$inst findITerm Y] getNet] }
    }
    if {$depth < 20} {
        foreach through $buffers {
            if {$through eq "NULL"} continue
            set found [scan_load $through [expr {$depth + 1}]]
            set reached [lmap bterm [[lindex $found 1] getBTerms] { $bterm getName }]
            if {[lindex $found 0] ne "" || [lsearch -glob $reached scan_out*] >= 0} { return $found }
        }
    }
    return [list "" $net]
}

for {set index $first_port} {$index < $first_port + $chains} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        miss "chain $index has no connected ports"
        continue
    }
    set net [$scan_in getNet]
    set roots {}
    set length 0
    set last ""
    while {1} {
        lassign [scan_load $net] next net_out
        if {$next eq ""} { set net $net_out; break }
        dict set roots [clock_root [$next findITerm CLK]] 1
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL" || $length > 100000} break
    }
    if {!$length || $net ne [$scan_out getNet]} {
        miss "chain $index breaks after $length flops, at [expr {$last eq "" ? "its input" : [$last getName]}]"
    } elseif {[dict size $roots] != 1} {
        miss "chain $index spans clock trees [dict keys $roots]"
    } elseif {[string match *stage1* [$last getName]]} {
        miss "chain $index ends on the synchronizer stage [$last getName]"
    } else {
        pass "chain $index: $length flops on [dict keys $roots]"
    }
    incr on_chains $length
}
set scan_flops [llength [lmap inst $cells { if {[[$inst getMaster] getName] in $scan_masters} { set inst } else continue }]]
if {$on_chains != $scan_flops} { miss "$on_chains of $scan_flops scan flops on chains" }

if {$misses} {
    puts "check_floorplan $level: $misses misses"
    exit 1
}
puts "check_floorplan $level: pass"
} message]} {
    fatal "check_floorplan stopped: $message"
}
exit 0
