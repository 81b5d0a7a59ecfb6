source flow/settings.tcl

# ECO FOLDERS
# The start is the partition's 1.0 final database. The patched RTL's netlist
# gives the new logic, and the result goes to the ECO's own folder.
set start_db $::env(ECO_START)
set eco_netlist $::env(ECO_NETLIST)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Registers whose next state the patch changes. Their fan-in cones are
# replaced up to the registers, ports and macros that feed them, which keep
# their names through synthesis.
set eco_registers {u_eng*.u_cn0.cn0\\\[*}
set eco_prefix eco_cn0_

# DESIGN
read_views {*}$repair_corners
read_db $start_db
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
read_rc
apply_routing_layers
# The scaled copies of the start's parasitics are written beside a copy of it.
file copy -force [file rootname $start_db].spef $eco_dir/start.spef
read_corner_spef $eco_dir/start.spef $repair_corners
report_corners eco_cn0_start
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# NETLIST OF THE PATCHED RTL
# A flat netlist as synthesis writes it: one cell a statement, pins by name.
# Escaped names lose their backslash, and the database's names escape the
# brackets of a bit select.
proc db_name {name} {
    if {[string index $name 0] eq "\\"} {
        return [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    return $name
}

set channel [open $eco_netlist]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
set new_cells {}
set new_ports {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} continue
    set word [lindex [split $statement " \t\n("] 0]
    if {$word in {module endmodule wire}} continue
    if {$word in {input output}} {
        if {[regexp {^\w+\s*(\[(\d+):(\d+)\])?\s*(\S+)$} [string map {"\n" " "} $statement] -> range high low port]} {
            if {$range eq ""} {
                dict set new_ports $port 1
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { dict set new_ports "$port\[$bit\]" 1 }
            }
        }
        continue
    }
    if {[string match "endmodule*" $statement]} { set statement [string trim [string range $statement 9 end]] }
    if {$statement eq ""} continue
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
        error "eco: unread statement in $eco_netlist: [string range $statement 0 80]"
    }
    if {[$db findMaster $master] eq "NULL"} { error "eco: no cell $master for $name" }
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)} $body] {
        dict set pins $pin [db_name $net]
    }
    dict set new_cells [db_name $name] [list $master $pins]
}
puts "eco: [dict size $new_cells] cells in the patched netlist"

# CONES IN THE PATCHED NETLIST
# Each net's driver, from the cells' output pins.
proc is_output {master pin} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    if {$mterm eq "NULL"} { error "eco: $master has no pin $pin" }
    return [expr {[$mterm getIoType] eq "OUTPUT"}]
}
proc is_boundary {master} {
    set cell [[ord::get_db] findMaster $master]
    return [expr {[$cell isSequential] || [$cell isBlock]}]
}
set drivers {}
dict for {name cell} $new_cells {
    lassign $cell master pins
    dict for {pin net} $pins {
        if {[is_output $master $pin]} { dict set drivers $net [list $name $pin] }
    }
}

# The cone runs back from the registers' data inputs to register and macro
# outputs and to ports; tie cells belong to it.
set targets [lsort [lmap name [dict keys $new_cells] { expr {[string match $eco_registers $name] ? $name : [continue]} }]]
if {![llength $targets]} { error "eco: no register matches $eco_registers in $eco_netlist" }
set cone {}
set boundary {}
set queue [lmap name $targets { dict get [lindex [dict get $new_cells $name] 1] D }]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $new_ports $net]} { dict set boundary $net [list port $net]; continue }
    if {![dict exists $drivers $net]} { error "eco: net $net of the patched netlist has no driver" }
    lassign [dict get $drivers $net] name pin
    lassign [dict get $new_cells $name] master pins
    if {[is_boundary $master]} { dict set boundary $net [list pin $name $pin]; continue }
    if {[dict exists $cone $name]} continue
    dict set cone $name 1
    dict for {input input_net} $pins {
        if {![is_output $master $input]} { lappend queue $input_net }
    }
}
puts "eco: [llength $targets] registers, new cone of [dict size $cone] cells, [dict size $boundary] boundary nets"

# The boundary nets in the database: the same register's or macro's pin, or
# the same port.
set boundary_net {}
dict for {net where} $boundary {
    if {[lindex $where 0] eq "port"} {
        set bterm [$block findBTerm [lindex $where 1]]
        if {$bterm eq "NULL"} { error "eco: no port [lindex $where 1] in the database" }
        dict set boundary_net $net [$bterm getNet]
    } else {
        lassign $where - name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin has no net in the database" }
        dict set boundary_net $net [$iterm getNet]
    }
}

# CONE IN THE DATABASE
# The old cone runs back from the same registers' data inputs through every
# cell without a clock, buffers of the repairs included. A cell of it that
# also drives logic outside it stays.
proc is_cone_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && ![$master isBlock] && [$master getName] ne $::antenna_diode}]
}
set data_pins {}
foreach name $targets {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: register $name is not in the database" }
    dict set data_pins [[$inst findITerm D] getId] 1
}
set old_cone {}
set queue [lmap name $targets { [[$block findInst $name] findITerm D] getNet }]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_cone_cell $inst] || [dict exists $old_cone [$inst getName]]} continue
        dict set old_cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
        }
    }
}
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $old_cone {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set outside [llength [$net getBTerms]]
            foreach load [$net getITerms] {
                if {[$load getId] == [$iterm getId] || [dict exists $data_pins [$load getId]]} continue
                set load_inst [$load getInst]
                if {[[$load_inst getMaster] getName] eq $::antenna_diode} continue
                if {![dict exists $old_cone [$load_inst getName]]} { set outside 1 }
            }
            if {$outside} {
                dict unset old_cone $name
                set changed 1
                break
            }
        }
    }
}
puts "eco: old cone of [dict size $old_cone] cells to remove"

# EDIT
remove_fillers
global_route -start_incremental

# New cells take the prefix; their nets are new unless they are boundary nets.
set created {}
set net_of {}
proc eco_net {net} {
    global boundary_net net_of block eco_prefix
    if {[dict exists $boundary_net $net]} { return [dict get $boundary_net $net] }
    if {![dict exists $net_of $net]} {
        set name $eco_prefix[string map {\\ "" [ _ ] _ . _ $ _} $net]
        set db_net [odb::dbNet_create $block $name]
        if {$db_net eq "NULL"} { error "eco: net $name exists already" }
        dict set net_of $net $db_net
    }
    return [dict get $net_of $net]
}
dict for {name -} $cone {
    lassign [dict get $new_cells $name] master pins
    set inst_name $eco_prefix[string map {\\ "" [ _ ] _ . _ $ _} $name]
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    if {$inst eq "NULL"} { error "eco: instance $inst_name exists already" }
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
    dict set created $inst_name $inst
}

# The registers' data inputs move to the new cone.
set touched {}
foreach name $targets {
    set iterm [[$block findInst $name] findITerm D]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [eco_net [dict get [lindex [dict get $new_cells $name] 1] D]]
}

# The old cone goes, with its nets that nothing else uses and the antenna
# diodes on them.
set removed {}
dict for {name inst} $old_cone {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { dict set dead_nets [[$iterm getNet] getName] [$iterm getNet] }
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}
dict for {net_name net} [expr {[info exists dead_nets] ? $dead_nets : {}}] {
    set left [$net getITerms]
    set users [lmap iterm $left { expr {[[[$iterm getInst] getMaster] getName] eq $antenna_diode ? [continue] : $iterm }}]
    if {[llength $users] || [llength [$net getBTerms]]} continue
    foreach iterm $left {
        lappend removed [list [[$iterm getInst] getName] $antenna_diode]
        odb::dbInst_destroy [$iterm getInst]
    }
    dict unset touched $net_name
    odb::dbNet_destroy $net
}
dict for {net where} $boundary { dict set touched [[dict get $boundary_net $net] getName] 1 }
dict for {net db_net} $net_of { dict set touched [$db_net getName] 1 }

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the mean of its placed neighbours' pins, in rounds,
# so that cells fed only by new cells follow them. Every 1.0 cell is locked
# while the legalizer finds the new ones their sites in free rows.
set locations {}
for {set round 0} {$round < 8} {incr round} {
    dict for {inst_name inst} $created {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $created [$other_inst getName]]} {
                    if {![dict exists $locations [$other_inst getName]]} continue
                    lassign [dict get $locations [$other_inst getName]] x y
                } else {
                    lassign [$other_inst getLocation] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set locations $inst_name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $created [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
dict for {inst_name inst} $created {
    if {![dict exists $locations $inst_name]} { error "eco: no placed neighbour for $inst_name" }
    $inst setLocation {*}[dict get $locations $inst_name]
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
}

# FIRST ROUTE
# The new cells' nets and every net whose pins changed lose their wires and
# are routed again; the rest keep theirs.
proc reroute {nets} {
    global block eco_dir filler_cells
    set rerouted 0
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    global_route -end_incremental
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $eco_dir/eco_drc.rpt -verbose 1
    check_antennas
    return $rerouted
}
set rerouted [reroute [dict keys $touched]]
write_db $eco_dir/eco.odb
extract_spef $eco_dir/eco.spef $repair_corners
report_corners eco_cn0_routed

# REPAIR ROUNDS
# The new logic's nets are timed only once they are routed and extracted. Each
# round repairs on the extraction of the one before, with the 1.0 stage's
# margins, while every other net and every 1.0 cell is held; a 1.0 cell keeps
# its place and only new cells move. A round runs while setup keeps less than
# half the setup margin, which sign-off's extraction has read up to 0.06 ns
# apart from the flow's, or hold fails.
set resized {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {[worst_slack -max] >= $eco_setup_margin / 2.0 && [worst_slack -min] >= 0} break
    remove_fillers
    set before {}
    set held {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $created [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    foreach object $held { $object setDoNotTouch 0 }
    set statuses {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] || [dict exists $created [$inst getName]]} continue
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[dict exists $statuses $inst_name]} { $inst setPlacementStatus [dict get $statuses $inst_name] }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq $now} continue
        if {![dict exists $before $inst_name]} {
            dict set created $inst_name $inst
        } elseif {[lindex [dict get $before $inst_name] 0] ne [lindex $now 0] && ![string match $eco_prefix* $inst_name]} {
            lappend resized [list $inst_name [lindex [dict get $before $inst_name] 0] [lindex $now 0]]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] 1
                lappend nets [$net getName]
            }
        }
    }
    incr rerouted [reroute [lsort -unique $nets]]
    write_db $eco_dir/eco.odb
    extract_spef $eco_dir/eco.spef $repair_corners
    report_corners "eco_cn0 round $round"
}

# RESULTS
write_def $eco_dir/eco.def
report_corners eco_cn0
set report [open $eco_dir/eco_changes.txt w]
puts $report "# cells added, removed and resized by the C/N0 ECO, and the nets routed again"
dict for {inst_name inst} $created { puts $report "added $inst_name [[$inst getMaster] getName]" }
foreach entry $removed { puts $report "removed [join $entry]" }
foreach entry $resized { puts $report "resized [join $entry]" }
puts $report "rerouted $rerouted"
close $report
puts [format "eco_cn0: %d cells added, %d removed, %d resized, %d nets routed again" \
    [dict size $created] [llength $removed] [llength $resized] $rerouted]
