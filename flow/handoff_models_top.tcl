source flow/settings.tcl
if {$level ne "trk_bank"} { error "handoff: these are the top's models, not those of $level" }
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLOW_CORNER)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $handoff $work
set started [clock seconds]

# DESIGN
# One mode and one corner a session, no driving cell on any port, and the
# partition's model of the same mode and corner in each of its four places.
foreach name [dict get $corner_libs $corner] {
    read_liberty [liberty_file $name]
}
set partition_model $handoff/trk_ant_${mode}_$corner.lib
if {![file isfile $partition_model]} { error "handoff: no partition model at $partition_model" }
read_liberty $partition_model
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
# One attribute or one table row a line, and a timing group names its related
# pin and type ahead of its tables. Early tables stand in the groups with an
# sdf_cond, as the file's own comment says.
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
    } elseif {$template ne "" && [regexp {^\s*(variable_[12]) : (\w+);} $line -> axis variable]} {
        dict set templates $template $axis $variable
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
# As in the partition's models: the model lumps each input's wire at its pin,
# where the chip's driver sees the capacitance without the resistance. The
# wire's own early delay from the pin to its farthest load bounds that excess
# and is added to every hold arc of the input. Each clock pin's wire is added
# to the setup arcs that it clocks and taken off its early clock-to-output
# arcs.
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
set wires {}
set clock_wires {}
foreach table $tables {
    if {[dict get $table direction] eq "input" && [string match hold_* [dict get $table type]]} {
        dict set wires [dict get $table pin] 0.0
    }
    if {[dict get $table related] ne ""} {
        dict set clock_wires [dict get $table related] 0.0
    }
}
foreach name [dict keys $wires] {
    dict set wires $name [pin_wire $name]
}
foreach name [dict keys $clock_wires] {
    dict set clock_wires $name [pin_wire $name]
}

# RESET AND ACKNOWLEDGE RECOVERY
# The constraints bound both resets and the neighbours' rate acknowledges by
# one tracking period without clock latency, but the timer folds the early
# insertion of each capturing register into the arc, which the chip then
# reads as slack. The top's arcs run against every clock pin that times one
# of their registers, and the registers of one pin differ by up to 2 ns of
# insertion (the hub's flops against the tracking registers), so a single
# offset would be far off on one side. Each of these arcs is measured again
# instead: at every point of its table, the worst delay and recovery time
# under the bound among the registers that its clock pin times, with the
# table's slews on the clock pin and on the input.
set latency_free {rst_n hresetn rate_ack_cor rate_ack_fmt}
set tracking_port [dict get {func_hr clkh func_sv clks shift sclk} $mode]
set fabric_port [expr {$mode eq "shift" ? "sclk" : "hclk"}]
proc clock_port {clock} {
    global tracking_port fabric_port
    set name [get_full_name $clock]
    if {[string match TCLK_* $name]} { return $tracking_port }
    if {$name eq "HCLK_T"} { return $fabric_port }
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} { error "handoff: clock $name has [llength $sources] sources" }
    return [get_full_name [lindex $sources 0]]
}
set period [get_property [lindex [get_clocks TCLK_T] 0] period]

# Delay and recovery time of the worst path from an input edge to the
# registers of one clock pin. Paths under a path delay bound share one group,
# so the pin's clocks are named as the paths' ends.
proc bounded_delay {name edge related} {
    global period
    set clocks {}
    foreach clock [all_clocks] {
        if {[clock_port $clock] eq $related} { lappend clocks $clock }
    }
    set worst ""
    foreach path [find_timing_paths -${edge}_from [get_ports $name] -to $clocks -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {[get_property $path endpoint_clock_pin] eq ""} continue
        set required [get_property [lindex [get_property $path points] end] required]
        if {$required > $period + 0.0001} {
            error "handoff: $name is not bounded without clock latency (required $required ns at [get_full_name [get_property $path endpoint]])"
        }
        set delay [expr {$period - [get_property $path slack]}]
        if {$worst eq "" || $delay > [lindex $worst 0]} { set worst [list $delay [get_full_name [get_property $path endpoint]]] }
    }
    if {$worst eq ""} { error "handoff: no bounded path from $name to a register of $related" }
    return $worst
}

set measured {}
foreach table $tables {
    set name [dict get $table pin]
    if {$name ni $latency_free} continue
    set related [dict get $table related]
    set kind [dict get $table kind]
    if {![string match setup_* [dict get $table type]] || $kind ni {rise_constraint fall_constraint}} {
        error "handoff: $name has a [dict get $table type] $kind arc on $related, which its bound does not explain"
    }
    set template [dict get $table template]
    if {[dict get $templates $template variable_1] ne "related_pin_transition"
            || [dict get $templates $template variable_2] ne "constrained_pin_transition"} {
        error "handoff: the axes of $template are not the clock's and the input's slew"
    }
    set edge [dict get {rise_constraint rise fall_constraint fall} $kind]
    set rows {}
    foreach clock_slew [dict get $templates $template index_1] {
        set_input_transition $clock_slew [get_ports $related]
        set row {}
        foreach input_slew [dict get $templates $template index_2] {
            set_input_transition $input_slew [get_ports $name]
            lappend row [lindex [bounded_delay $name $edge $related] 0]
        }
        lappend rows $row
    }
    set_input_transition 0 [get_ports $related]
    set_input_transition 0 [get_ports $name]
    set register [lindex [bounded_delay $name $edge $related] 1]
    foreach row $rows timer_row [dict get $table rows] {
        foreach value $row timer_value $timer_row {
            if {$value < $timer_value - 0.0005} {
                error [format "handoff: %s %s on %s measures %.4f ns, under the timer's %.4f ns" $name $kind $related $value $timer_value]
            }
        }
    }
    dict set measured $name $related $kind [list $rows [lindex [dict get $table rows] 0 0] $register]
}

# OFFSETS
# Rows follow the template's first index, columns its second.
set changed 0
set reset_arcs {}
foreach table [lreverse $tables] {
    set pin [dict get $table pin]
    set type [dict get $table type]
    set kind [dict get $table kind]
    set related [dict get $table related]
    set rows [dict get $table rows]
    set offsets {}
    if {$pin in $latency_free} {
        lassign [dict get $measured $pin $related $kind] rows timer_value register
        set offsets [lrepeat [llength $rows] 0.0]
    } elseif {[dict get $table direction] eq "input" && [string match hold_* $type]} {
        set offsets [lrepeat [llength $rows] [dict get $wires $pin]]
    } elseif {[dict get $table direction] eq "input" && [string match setup_* $type]} {
        set offsets [lrepeat [llength $rows] [dict get $clock_wires $related]]
    } elseif {[dict get $table direction] eq "output" && [dict get $table early] && $kind in {cell_rise cell_fall}} {
        set offsets [lrepeat [llength $rows] [expr {-[dict get $clock_wires $related]}]]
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
        lappend reset_arcs [format "%s %s on %s %.3f ns at zero slews, from the timer's %.3f ns (worst path ends at %s)" \
            $pin $kind $related [lindex $new_rows 0 0] $timer_value $register]
    }
}
foreach name $latency_free {
    if {![llength [lsearch -all -inline -glob $reset_arcs "$name *"]]} { error "handoff: no recovery arc on $name" }
}

# MODEL
set header [list \
    "  /* Recovery arcs of [join $latency_free {, }] hold their delay and recovery time without clock latency, as their bound counts it. */" \
    [format "  /* Hold arcs of the inputs raised by their own wire's delay, up to %.4f ns, and setup arcs by their clock pin's wire, up to %.4f ns. */" \
        [tcl::mathfunc::max 0.0 {*}[dict values $wires]] [tcl::mathfunc::max 0.0 {*}[dict values $clock_wires]]]]
set at [lsearch -regexp $lines {^library \(}]
if {$at < 0} { error "handoff: no library group in $timer_model" }
set lines [linsert $lines [expr {$at + 1}] {*}$header]
set output [open $handoff/$library.lib w]
puts -nonewline $output [join $lines "\n"]
close $output
set widest [lindex [lsort -real -stride 2 -index 1 -decreasing $wires] 0]
foreach arc [lsort $reset_arcs] { puts "handoff: $level $mode $corner bounded arc $arc" }
puts [format "handoff: %s %s %s model, %d tables moved; widest input wire %s %.4f ns, clock wires %s; in %d s" \
    $level $mode $corner $changed $widest [dict get $wires $widest] \
    [join [lmap {name wire} $clock_wires { format "%s %.4f ns" $name $wire }] ", "] [expr {[clock seconds] - $started}]]
