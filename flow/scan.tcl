# SWAP
# Every flop that is not excluded takes its scan twin, with the test enable on
# scan_en. The twin has more pins, so the flop is built anew under its own name
# on the same nets. The scan input stays open until the chains are stitched.
proc scan_swap {} {
    global scan_twins scan_exclude
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [$block findNet scan_en]
    if {$scan_en eq "NULL"} { error "scan: no net scan_en" }
    set flops {}
    foreach inst [$block getInsts] {
        if {![dict exists $scan_twins [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set excluded 0
        foreach pattern $scan_exclude { if {[string match $pattern $name]} { set excluded 1 } }
        if {!$excluded} { lappend flops $inst }
    }
    foreach inst $flops {
        set name [$inst getName]
        set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
        [$scan_flop findITerm SCE] connect $scan_en
    }
    puts "scan: [llength $flops] flops swapped"
}

# CLOCK TREES
# The root of a flop's clock: the port or the cell output that its clock net
# reaches back through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
            set input [expr {[string match *gcp* $master] ? "CLK" : "A"}]
            set net [[$inst findITerm $input] getNet]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return ""
}

# STITCH
# After a first global placement the scan flops of each clock tree are cut into
# bands of equal count by height and chained in a serpentine by location. The
# level's chains are shared out between its trees by flop count.
proc scan_stitch {chains first_port} {
    global scan_twins
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set scan_masters [dict values $scan_twins]

    set trees {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} { error "scan: no clock root for [$inst getName]" }
        dict lappend trees $root $inst
    }
    if {[dict size $trees] > $chains} { error "scan: [dict size $trees] clock trees for $chains chains" }

    # Chains per tree: one each, the rest to the largest trees by flops per chain.
    set share {}
    dict for {root insts} $trees { dict set share $root 1 }
    for {set left [expr {$chains - [dict size $trees]}]} {$left > 0} {incr left -1} {
        set best ""
        dict for {root insts} $trees {
            set load [expr {[llength $insts] / double([dict get $share $root])}]
            if {$best eq "" || $load > $best_load} { set best $root; set best_load $load }
        }
        dict incr share $best
    }

    # Larger trees take the lower ports, so that the constraints can name each
    # port's clock.
    set order [lsort -integer -decreasing -index 1 [lmap {root insts} $trees { list $root [llength $insts] }]]

    set strip [expr {20 * $micron}]
    set chain $first_port
    foreach entry $order {
        set root [lindex $entry 0]
        set insts [dict get $trees $root]
        set count [dict get $share $root]
        set by_height [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] }]]
        set size [expr {int(ceil([llength $by_height] / double($count)))}]
        for {set band 0} {$band < $count} {incr band} {
            set members [lrange $by_height [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
            set ordered [lmap entry $members {
                lassign $entry inst y x
                set row [expr {$y / $strip}]
                list $inst $row [expr {$row % 2 ? -$x : $x}]
            }]
            set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] { lindex $entry 0 }]
            link_chain $ordered $chain
            puts "scan: chain $chain on $root with [llength $ordered] flops"
            incr chain
        }
    }
}

# One chain from scan_in[index] through the flops to scan_out[index]. A chain
# never ends on a synchronizer's first stage, whose output would then reach a
# port unsynchronized.
proc link_chain {flops index} {
    set block [ord::get_db_block]
    # The last flop that is no first stage moves to the end, past any run of
    # first stages that the order left there.
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
        if {![string match *stage1* [[lindex $flops $last] getName]]} break
    }
    if {$last < 0} { error "scan: chain $index holds only synchronizer first stages" }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no port for chain $index" }

    set previous [$scan_in getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
        }
        set previous [$q getNet]
    }

    # The RTL ties each scan output low until stitching: drop the tie cell.
    set tied [$scan_out getNet]
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
    $scan_out connect $previous
}
