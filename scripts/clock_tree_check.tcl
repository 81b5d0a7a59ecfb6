set check_name clock_tree_check

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc refuse {text} {
    puts "FAIL $text"
    puts "$::check_name: cannot run"
    exit 1
}

set flat_level [setting CLOCK_LEVEL trk_bank]
if {$flat_level ni {trk_bank trk_ant}} { refuse "CLOCK_LEVEL must be trk_bank or trk_ant, not '$flat_level'" }

# LIMITS
# The insertion at the port registers is a target with a tolerance, met by
# their mean in both functional modes at the slow corner. Elsewhere it is
# reported only.
set insertion_target 5.1
set insertion_tolerance 0.10
set partition_skew_limit 0.5
set block_skew_limit 0.8
set mode_difference_limit 0.15

proc verdict {pass text} {
    global failures
    puts "[expr {$pass ? "PASS" : "FAIL"}] $text"
    if {!$pass} { incr failures }
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "clock_tree_check: $failures misses"
        exit 1
    }
    puts "clock_tree_check: pass"
    exit 0
}

proc read_arrivals {path} {
    if {![file isfile $path] || ![file readable $path]} { refuse "no readable arrivals at '$path'" }
    set channel [open $path]
    set header [regexp -all -inline {\S+} [gets $channel]]
    if {[lindex $header 0] ne "#" || [llength $header] != 4} { refuse "$path does not begin with a '# LEVEL MODE CORNER' line" }
    set rows {}
    while {[gets $channel line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields pin clock kind early late
        if {[llength $fields] != 5 || ![string is double -strict $early] || ![string is double -strict $late]} {
            refuse "$path: unreadable line '$line'"
        }
        dict set rows "$pin $clock" [list $kind [expr {($early + $late) / 2.0}] $early $late]
    }
    close $channel
    if {![dict size $rows]} { refuse "$path holds no arrivals" }
    return [list [lrange $header 1 end] $rows]
}

set failures 0

# MODE DIFFERENCE
# The two functional modes pass CLKH or CLKS through the same muxes, so each
# mode is timed in a session of its own and this step compares their files.
if {[setting CLOCK_STEP ""] eq "compare"} {
    set out [setting FLAT_OUT [setting FLOW_BUILD build]/flat]
    set corner [setting FLOW_CORNER ""]
    foreach mode {func_hr func_sv} name {CLOCK_ARRIVALS_HR CLOCK_ARRIVALS_SV} {
        set path [setting $name $out/clock_${flat_level}_${mode}_$corner.txt]
        lassign [read_arrivals $path] header rows
        if {[lindex $header 1] ne $mode} { refuse "$path holds [lindex $header 1], not $mode" }
        dict set files $mode $rows
        dict set headers $mode $header
    }
    lassign [dict get $headers func_hr] level mode corner
    if {[lindex [dict get $headers func_sv] 0] ne $level || [lindex [dict get $headers func_sv] 2] ne $corner} {
        refuse "the arrivals are of [dict get $headers func_hr] and [dict get $headers func_sv], not of one level and corner"
    }

    set high [dict get $files func_hr]
    set survey [dict get $files func_sv]
    set missing {}
    dict for {key row} $high {
        if {![dict exists $survey $key]} { lappend missing "$key in func_sv" }
    }
    dict for {key row} $survey {
        if {![dict exists $high $key]} { lappend missing "$key in func_hr" }
    }
    foreach text [lrange $missing 0 9] { puts "FAIL mode difference $level $corner: no arrival of $text" }

    set compared 0
    set macros 0
    set over {}
    set largest -1.0
    set worst ""
    dict for {key row} $high {
        if {![dict exists $survey $key]} continue
        set other [dict get $survey $key]
        set difference [expr {abs([lindex $row 1] - [lindex $other 1])}]
        incr compared
        if {[lindex $row 0] eq "macro"} { incr macros }
        if {$difference > $mode_difference_limit} { lappend over [format "%s %.3f ns" $key $difference] }
        if {$difference > $largest} {
            set largest $difference
            set worst [format "%s (func_hr %.3f, func_sv %.3f)" $key [lindex $row 1] [lindex $other 1]]
        }
    }
    foreach text [lrange $over 0 9] { puts "FAIL mode difference $level $corner: $text apart" }
    verdict [expr {![llength $over] && ![llength $missing]}] \
        [format "mode difference %s %s: %d sinks (%d macro clock pins), %d in one mode only, %d over %.2f ns, largest %.3f ns at %s" \
        $level $corner $compared $macros [llength $missing] [llength $over] $mode_difference_limit $largest $worst]
    finish
}

# DESIGN
# The same reading as flat timing, or the partition alone.
set design_only 1
source scripts/flat_timing.tcl

# ARRIVALS
# Each sink's arrival of each clock's rising edge, early and late. Figures use
# the point midway between them, as the port budgets do, so that the derates
# do not count as skew.
set tracking_clocks [expr {$flat_level eq "trk_bank" ? {TCLK_A* TCLK_T} : {TCLK}}]
set fabric_clock [expr {$flat_level eq "trk_ant" ? "" : $mode eq "shift" ? "SCLK" : "HCLK_T"}]
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set kind [expr {[string match RM_* [get_name [get_property [get_property $pin instance] liberty_cell]]] ? "macro" : "register"}]
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set found 0
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} continue
        if {$rise_early ne "---"} {
            lappend arrivals [list $name $clock $kind $rise_early $rise_late]
        } elseif {$fall_early ne "---"} {
            lappend arrivals [list $name $clock $kind $fall_early $fall_late]
        } else {
            continue
        }
        set found 1
    }
    if {!$found} { lappend unclocked $name }
}
verdict [expr {![llength $unclocked]}] [format "sinks %s %s %s: %d clock pins, %d without a clock%s" $flat_level $mode $corner \
    [llength [all_registers -clock_pins]] [llength $unclocked] [expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]]

set file $out/clock_${flat_level}_${mode}_$corner.txt
set channel [open $file w]
puts $channel "# $flat_level $mode $corner"
foreach row [lsort -index 0 $arrivals] { puts $channel [join $row " "] }
close $channel
puts "clock_tree_check: arrivals in $file"

# GROUPS
# Macro clocks are tapped early on purpose and stay out of insertion and skew.
# The hub's own registers run on the source clocks ahead of the muxes and are
# reported only.
proc middle {row} { expr {([lindex $row 3] + [lindex $row 4]) / 2.0} }
proc spread {rows} {
    set first [lindex $rows 0]
    set last $first
    foreach row $rows {
        if {[middle $row] < [middle $first]} { set first $row }
        if {[middle $row] > [middle $last]} { set last $row }
    }
    list $first $last [expr {[middle $last] - [middle $first]}]
}

set groups {}
set tracking_rows {}
foreach row $arrivals {
    lassign $row name clock kind
    if {$kind eq "macro"} continue
    set tracking 0
    foreach pattern $tracking_clocks { if {[string match $pattern $clock]} { set tracking 1 } }
    if {!$tracking} {
        dict lappend groups [expr {$clock eq $fabric_clock ? "fabric" : "other:$clock"}] $row
        continue
    }
    lappend tracking_rows $row
    if {$flat_level eq "trk_ant"} {
        dict lappend groups partition:trk_ant $row
        continue
    }
    dict lappend groups tracking $row
    foreach partition $partitions {
        if {[string match $partition/* $name]} { dict lappend groups partition:$partition $row }
    }
}

# SKEW
dict for {group rows} $groups {
    lassign [spread $rows] first last skew
    if {[string match partition:* $group]} {
        set limit $partition_skew_limit
    } elseif {$group in {tracking fabric}} {
        set limit $block_skew_limit
    } else {
        set limit ""
    }
    set text [format "skew %s %s %s %s: %.3f ns%s over %d registers, from %.3f at %s to %.3f at %s" $flat_level $mode $corner $group \
        $skew [expr {$limit eq "" ? "" : " against $limit ns"}] [llength $rows] [middle $first] [lindex $first 0] [middle $last] [lindex $last 0]]
    if {$limit eq ""} {
        puts "INFO $text"
    } else {
        verdict [expr {$skew <= $limit}] $text
    }
}

# INSERTION
# Port registers are those on timed paths from or to the correlator's and the
# formatter's ports. The fanout commands stop at the partitions' pins in a
# hierarchical design, and the timing paths do not.
if {$flat_level eq "trk_bank"} {
    set ports [get_ports {a*_tick a*_dump_* a*_nco_* rec_* rate_req rate_sel}]
} else {
    set ports [get_ports {tick dump_* nco_*}]
}
set inputs {}
set outputs {}
foreach port $ports {
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
set port_instances {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set port_instances [get_full_name [get_property [get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} { dict set port_instances [get_full_name [get_property $start instance]] 1 }
}
set port_registers {}
foreach row $tracking_rows {
    if {[dict exists $port_instances [file dirname [lindex $row 0]]]} { lappend port_registers $row }
}
if {![llength $port_registers]} {
    verdict 0 "insertion $flat_level $mode $corner: no port register found"
    finish
}
set total 0.0
foreach row $port_registers { set total [expr {$total + [middle $row]}] }
set mean [expr {$total / [llength $port_registers]}]
lassign [spread $port_registers] first last
set judged [expr {$flat_level eq "trk_bank" && $corner eq "slow" && $mode ne "shift"}]
set text [format "insertion %s %s %s: mean %.3f ns%s over %d port registers, from %.3f at %s to %.3f at %s" $flat_level $mode $corner \
    $mean [expr {$judged ? " against $insertion_target +-$insertion_tolerance ns" : ""}] [llength $port_registers] \
    [middle $first] [lindex $first 0] [middle $last] [lindex $last 0]]
if {$judged} {
    verdict [expr {abs($mean - $insertion_target) <= $insertion_tolerance}] $text
} else {
    puts "INFO $text"
}

if {$estimate} { puts "ESTIMATE: every figure above rests on the top's estimated parasitics" }
puts [format "clock_tree_check: %s %s %s in %d s" $flat_level $mode $corner [expr {[clock seconds] - $started}]]
finish
