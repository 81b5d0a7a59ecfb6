source flow/settings.tcl
if {$level ne "trk_ant"} { error "handoff: these are the partition's models, not those of $level" }
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLOW_CORNER)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $handoff $work
set started [clock seconds]

# DESIGN
# One mode and one corner a session, and no driving cell on any port, as for
# the models of release 1.0.
foreach name [dict get $corner_libs $corner] {
    read_liberty [liberty_file $name]
}
read_db $build_dir/final.odb
set constraints [open constraints/$level.sdc]
set text [read $constraints]
close $constraints
set model_sdc $work/${level}_${mode}_model.sdc
set output [open $model_sdc w]
foreach line [split $text "\n"] {
    if {![string match "*set_driving_cell*" $line]} { puts $output $line }
}
close $output
set ::clock_tree_built 1
read_sdc $model_sdc
read_rc
read_spef $build_dir/[dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]

# TIMER'S MODEL
set library ${level}_${mode}_$corner
set timer_model $work/${library}_timer.lib
write_timing_model -library_name $library $timer_model
set input [open $timer_model]
set lines [split [read $input] "\n"]
close $input

# TABLES
# The timer writes one attribute or one table row a line, and a timing group
# names its related pin and type ahead of its tables. Early tables stand in
# the groups with an sdf_cond, as the file's own comment says.
if {![string match "*Early times stand in the groups with an sdf_cond*" [join [lrange $lines 0 10] "\n"]]} {
    error "handoff: $timer_model does not mark its early tables as expected"
}
set templates {}
set tables {}
set pin ""
set direction ""
set template ""
set table_start -1
set index 0
foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    } elseif {$template ne "" && [regexp {^\s*variable_1 : (\w+);} $line -> variable]} {
        dict set templates $template variable_1 $variable
    } elseif {$template ne "" && [regexp {^\s*(index_[12])\("([^"]*)"\);} $line -> axis values]} {
        dict set templates $template $axis [split $values ,]
    } elseif {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
        set direction ""
        set template ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
        set group [dict create related "" type "" early 0]
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
        dict set group related $related
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        dict set group type $type
    } elseif {[regexp {^\s*sdf_cond :} $line]} {
        dict set group early 1
    } elseif {$pin ne "" && [regexp {^\s*(\w+)\((\w+)\) \{$} $line -> kind table_template]} {
        if {[dict get $group type] eq ""} { error "handoff: table $kind of $pin before its timing type" }
        set table_start $index
    } elseif {$table_start >= 0 && [regexp {\);\s*$} $line]} {
        set rows [regexp -all -inline {"[^"]*"} [join [lrange $lines [expr {$table_start + 1}] $index] ""]]
        lappend tables [dict merge $group [dict create pin $pin direction $direction kind $kind \
            template $table_template first [expr {$table_start + 1}] last $index \
            rows [lmap row $rows { split [string trim $row {"}] , }]]]
        set table_start -1
    }
    incr index
}
if {![llength $tables]} { error "handoff: no tables read from $timer_model" }

# WIRES AT THE PINS
# The model lumps each input's wire at its pin, where the driver outside
# sees the wire's capacitance without its resistance and comes out slower
# than on the line. To first order the excess is the wire's resistance times
# its far capacitance, which is less than the wire's own delay from the pin
# to its farthest load. That delay, early as the arcs count it, is added to
# every hold arc of the input. The clock pin's wire is added to the setup
# arcs and taken off the early clock-to-output arcs.
proc pin_wire {name} {
    set port [get_ports $name]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {![llength $loads]} { error "handoff: $name drives no load" }
    set wire 0.0
    foreach load $loads {
        foreach edge {rise fall} {
            set start [get_property $port arrival_min_$edge]
            set end [get_property $load arrival_min_$edge]
            if {![string is double -strict $start] || ![string is double -strict $end]} {
                error "handoff: no early $edge arrival from $name to [get_full_name $load]"
            }
            set wire [expr {max($wire, $end - $start)}]
        }
    }
    return $wire
}
set clock_pin tclk
set clock_wire [pin_wire $clock_pin]
set wires {}
foreach table $tables {
    if {[dict get $table direction] eq "input" && [string match hold_* [dict get $table type]]} {
        dict set wires [dict get $table pin] 0.0
    }
}
foreach name [dict keys $wires] {
    dict set wires $name [pin_wire $name]
}

# RESET RECOVERY
# The constraints bound rst_n by one period with clock latency ignored, here
# and at the top, but the timer folds the early insertion of the capturing
# register into the recovery arc, which then reads that insertion as slack.
# Each row of the arc gets the insertion back at its own clock slew, measured
# at the register of the worst path under the bound. Where another register
# sets the timer's arc, the result can only be larger.
set latency_free {rst_n}
set period [get_property [lindex [get_clocks TCLK] 0] period]
set insertions {}
set bound {}
foreach name $latency_free {
    set worst ""
    foreach edge {rise fall} {
        foreach path [find_timing_paths -${edge}_from [get_ports $name] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
            set register_clock [get_property $path endpoint_clock_pin]
            if {$register_clock eq ""} continue
            set slack [get_property $path slack]
            set required [get_property [lindex [get_property $path points] end] required]
            if {$required > $period + 0.0001} {
                error "handoff: $name is not bounded without clock latency (required $required ns at [get_full_name [get_property $path endpoint]])"
            }
            if {![dict exists $bound $name $edge] || $period - $slack > [dict get $bound $name $edge]} {
                dict set bound $name $edge [expr {$period - $slack}]
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $register_clock] }
        }
    }
    if {$worst eq ""} { error "handoff: no checked path from $name" }
    set register_clock [lindex $worst 1]
    foreach table $tables {
        if {[dict get $table pin] ne $name} continue
        if {![string match setup_* [dict get $table type]] || [dict get $table related] ne $clock_pin} {
            error "handoff: $name has a [dict get $table type] arc on [dict get $table related], which the reset's bound does not explain"
        }
        set template [dict get $table template]
        if {[dict get $templates $template variable_1] ne "related_pin_transition"} {
            error "handoff: the rows of $template are not the clock's slew"
        }
        if {[lindex [dict get $templates $template index_1] 0] != 0 || [lindex [dict get $templates $template index_2] 0] != 0} {
            error "handoff: $template does not start at zero slews, where the bound is measured"
        }
        foreach slew [dict get $templates $template index_1] {
            if {![dict exists $insertions $slew]} {
                set_input_transition $slew [get_ports $clock_pin]
                dict set insertions $slew [get_property $register_clock arrival_min_rise]
            }
        }
    }
    set_input_transition 0 [get_ports $clock_pin]
    dict set bound $name register [get_full_name $register_clock]
}

# OFFSETS
# Rows follow the template's first index, columns its second.
set changed 0
set reset_arcs {}
foreach table [lreverse $tables] {
    set pin [dict get $table pin]
    set type [dict get $table type]
    set kind [dict get $table kind]
    set rows [dict get $table rows]
    set offsets {}
    if {$pin in $latency_free} {
        set offsets [lmap slew [dict get $templates [dict get $table template] index_1] { dict get $insertions $slew }]
    } elseif {[dict get $table direction] eq "input" && [string match hold_* $type]} {
        set offsets [lrepeat [llength $rows] [dict get $wires $pin]]
    } elseif {[dict get $table direction] eq "input" && [string match setup_* $type]} {
        set offsets [lrepeat [llength $rows] $clock_wire]
    } elseif {[dict get $table direction] eq "output" && [dict get $table early] && $kind in {cell_rise cell_fall}} {
        set offsets [lrepeat [llength $rows] [expr {-$clock_wire}]]
    }
    if {![llength $offsets]} continue
    if {[llength $offsets] != [llength $rows]} { error "handoff: $kind of $pin has [llength $rows] rows, its template [llength $offsets]" }
    set new_rows {}
    foreach row $rows offset $offsets {
        lappend new_rows [lmap value $row { regsub {\.?0+$} [format %.5f [expr {$value + $offset}]] "" }]
    }
    set text [lmap row $new_rows { string cat "\"" [join $row ,] "\"" }]
    set text " values([join $text ",\\\n "]);"
    set lines [lreplace $lines [dict get $table first] [dict get $table last] {*}[split $text "\n"]]
    incr changed
    if {$pin in $latency_free} {
        set edge [dict get {rise_constraint rise fall_constraint fall} $kind]
        if {![dict exists $bound $pin $edge]} { error "handoff: $kind of $pin has no checked path of its edge" }
        set written [lindex $new_rows 0 0]
        if {$written < [dict get $bound $pin $edge] - 0.0005} {
            error [format "handoff: %s %s reads %.4f ns at zero slews, under the %.4f ns that its bound sees" $pin $kind $written [dict get $bound $pin $edge]]
        }
        lappend reset_arcs [format "%s %s %.3f ns (bound %.3f ns, insertion %.3f ns at %s)" $pin $kind $written \
            [dict get $bound $pin $edge] [dict get $insertions [lindex [dict get $templates [dict get $table template] index_1] 0]] \
            [dict get $bound $pin register]]
    }
}
if {![llength $reset_arcs]} { error "handoff: no recovery arc on [join $latency_free {, }]" }

# MODEL
set header [list \
    "  /* Recovery arcs of [join $latency_free {, }] hold the partition's clock insertion, for a bound without clock latency. */" \
    [format "  /* Hold arcs of the inputs raised by their own wire's delay, up to %.4f ns, and %.4f ns for the clock wire at %s. */" \
        [tcl::mathfunc::max 0.0 {*}[dict values $wires]] $clock_wire $clock_pin]]
set at [lsearch -regexp $lines {^library \(}]
if {$at < 0} { error "handoff: no library group in $timer_model" }
set lines [linsert $lines [expr {$at + 1}] {*}$header]
set output [open $handoff/$library.lib w]
puts -nonewline $output [join $lines "\n"]
close $output
set widest [lindex [lsort -real -stride 2 -index 1 -decreasing $wires] 0]
puts [format "handoff: %s %s %s model, %d tables moved, %s; widest input wire %s %.4f ns, clock wire %.4f ns, in %d s" \
    $level $mode $corner $changed [join $reset_arcs "; "] $widest [dict get $wires $widest] $clock_wire \
    [expr {[clock seconds] - $started}]]
