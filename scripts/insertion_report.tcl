set check_name insertion_report

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc refuse {text} {
    puts "FAIL $text"
    puts "insertion_report: cannot run"
    exit 2
}

# LIMITS
# The port registers' mean insertion is a target with a tolerance, judged at
# the slow corner in both functional modes. Skew and the mode-to-mode
# difference are judged at both corners.
set insertion_target 5.1
set insertion_tolerance 0.10
set partition_skew_limit 0.5
set block_skew_limit 0.8
set mode_difference_limit 0.15
set worst_count 20

set trees {TCLK_A0 TCLK_A1 TCLK_A2 TCLK_A3 TCLK_T}
set tree_mux {TCLK_A0 u_mux_a0 TCLK_A1 u_mux_a1 TCLK_A2 u_mux_a2 TCLK_A3 u_mux_a3 TCLK_T u_mux_t}
set modes {func_hr func_sv}
set corners {slow fast}
set out [setting INSERTION_OUT [setting FLOW_BUILD build]/insertion]
set step [setting INSERTION_STEP arrivals]
if {$step ni {arrivals report}} { refuse "INSERTION_STEP must be arrivals or report, not '$step'" }

proc arrivals_file {mode corner} {
    return $::out/insertion_${mode}_$corner.txt
}

proc file_line {label path} {
    if {![file isfile $path]} { refuse "$label: no file at '$path'" }
    set sum [lindex [exec sha256sum $path] 0]
    set time [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S UTC" -gmt 1]
    return "# file $label $path $time sha256 $sum"
}

if {$step eq "arrivals"} {

    # DESIGN
    # The flat reading of the routed top with the partition's netlist and
    # parasitics in its four places, one mode and one corner a session.
    set mode [setting SIGNOFF_MODE ""]
    if {$mode ni $modes} { refuse "SIGNOFF_MODE must be func_hr or func_sv, not '$mode'" }
    set ::env(FLAT_OUT) $out
    set flat_level trk_bank
    set design_only 1
    source scripts/flat_timing.tcl
    if {$estimate} { refuse "FLAT_TOP_ESTIMATE is set, and this report is only made from the routed top" }

    # SINKS
    # Every register and macro clock pin, with the tree clock that reaches it.
    # Figures take the point midway between early and late arrival, so that
    # the derates do not count as a difference between the modes.
    set rows {}
    set other 0
    set unclocked {}
    set clock_pins [all_registers -clock_pins]
    foreach pin $clock_pins {
        set name [get_full_name $pin]
        set macro [string match RM_* [get_name [get_property [get_property $pin instance] liberty_cell]]]
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        set clocks {}
        foreach line [split $text \n] {
            if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} continue
            if {$rise_early ne "---"} {
                dict set clocks $clock [list $rise_early $rise_late]
            } elseif {$fall_early ne "---"} {
                dict set clocks $clock [list $fall_early $fall_late]
            }
        }
        if {![dict size $clocks]} {
            lappend unclocked $name
            continue
        }
        set tree_clocks {}
        foreach clock [dict keys $clocks] {
            if {$clock in $trees} { lappend tree_clocks $clock }
        }
        if {![llength $tree_clocks]} {
            incr other
            continue
        }
        foreach clock $tree_clocks {
            lassign [dict get $clocks $clock] early late
            dict set rows "$name $clock" [list $name $clock [expr {$macro ? "macro" : "register"}] $early $late]
        }
    }

    # PORT REGISTERS
    # Registers on timed paths from or to the correlator's and the formatter's
    # ports and the rate request. The timing paths cross the partitions' pins.
    set inputs {}
    set outputs {}
    foreach port [get_ports {a*_tick a*_dump_* a*_nco_* rec_* rate_req rate_sel}] {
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
    set ports 0
    dict for {key row} $rows {
        if {[lindex $row 2] eq "register" && [dict exists $port_instances [file dirname [lindex $row 0]]]} {
            dict set rows $key [lreplace $row 2 2 port]
            incr ports
        }
    }

    # MACROS
    # Each macro clock pin of the netlist must be a sink of a tree. The BIST
    # clocks are tied low, and a pin driven by a tie cell is left out.
    set macro_pins 0
    set tied 0
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical] || ![string match RM_* [get_property $cell ref_name]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {![string match *CLK [get_property $pin lib_pin_name]]} continue
            set constant 0
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                if {[string match *tie* [get_property [get_property $driver instance] ref_name]]} { set constant 1 }
            }
            if {$constant} { incr tied } else { incr macro_pins }
        }
    }

    set file [arrivals_file $mode $corner]
    set channel [open $file w]
    puts $channel "# insertion trk_bank $mode $corner"
    puts $channel [file_line top_layout [file rootname $top_netlist].def]
    puts $channel [file_line top_netlist $top_netlist]
    puts $channel [file_line top_spef $top_spef]
    puts $channel [file_line partition_netlist $partition_netlist]
    puts $channel [file_line partition_spef $partition_spef]
    puts $channel "# pins [llength $clock_pins] tree [dict size $rows] other $other unclocked [llength $unclocked] ports $ports macros $macro_pins tied $tied"
    foreach key [lsort [dict keys $rows]] { puts $channel [join [dict get $rows $key] " "] }
    foreach name $unclocked { puts $channel "$name - unclocked - -" }
    close $channel
    puts [format "insertion_report: %s %s, %d clock pins, %d on the five trees (%d port registers), %d macro clock pins in the netlist (%d tied off), %d without a clock, in %s, %d s" \
        $mode $corner [llength $clock_pins] [dict size $rows] $ports $macro_pins $tied [llength $unclocked] $file [expr {[clock seconds] - $started}]]
    exit [expr {[llength $unclocked] ? 1 : 0}]
}

# READ ARRIVALS
set misses {}
proc miss {text} {
    lappend ::misses $text
}

set files {}
set sinks {}
foreach corner $corners {
    foreach mode $modes {
        set path [arrivals_file $mode $corner]
        if {![file isfile $path] || ![file readable $path]} {
            miss "no arrivals of $mode at the $corner corner ($path)"
            continue
        }
        set channel [open $path]
        set header [gets $channel]
        if {$header ne "# insertion trk_bank $mode $corner"} { refuse "$path begins with '$header', not '# insertion trk_bank $mode $corner'" }
        set layout {}
        set counts {}
        set count 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^# file (\S+) (.*)$} $line -> label text]} {
                dict set layout $label $text
                continue
            }
            if {[regexp {^# (pins .*)$} $line -> text]} {
                set counts $text
                continue
            }
            set fields [regexp -all -inline {\S+} $line]
            lassign $fields name clock kind early late
            if {[llength $fields] == 5 && $clock eq "-" && $kind eq "unclocked"} {
                miss "$name has no clock in $mode at the $corner corner"
                continue
            }
            if {[llength $fields] != 5 || $clock ni $trees || $kind ni {macro register port}
                || ![string is double -strict $early] || ![string is double -strict $late]} {
                refuse "$path: unreadable line '$line'"
            }
            if {[dict exists $sinks $name clock] && [dict get $sinks $name clock] ne $clock} {
                miss "$name is on [dict get $sinks $name clock] and on $clock"
            }
            dict set sinks $name clock $clock
            if {![dict exists $sinks $name kind] || [dict get $sinks $name kind] ne "port"} { dict set sinks $name kind $kind }
            dict set sinks $name $corner $mode [expr {($early + $late) / 2.0}]
            incr count
        }
        close $channel
        if {![llength $counts] || [llength $layout] != 10} { refuse "$path lacks its '# file' or '# pins' lines" }
        if {!$count} { refuse "$path holds no sink" }
        dict set files "$corner $mode" [list $path $layout $counts $count]
    }
}

# LAYOUT
# Every file must come from the same top and partition, and the parasitics
# from one extraction per corner.
set layout_of {}
dict for {key entry} $files {
    lassign $entry path layout
    dict for {label text} $layout {
        set name $label
        if {[string match *spef $label]} { set name "$label [lindex $key 0]" }
        if {[dict exists $layout_of $name] && [dict get $layout_of $name] ne $text} {
            miss "the arrivals read different layouts: $label in $path is $text"
        }
        dict set layout_of $name $text
    }
}

# MISSING SINKS
# A sink must appear in both modes at both corners, and every macro clock pin
# of the netlist must be among them. A missing mode or corner leaves no
# figures to judge, and the report then holds the misses alone.
set figures [expr {[dict size $files] == [llength $corners] * [llength $modes]}]
set complete {}
dict for {name sink} [expr {$figures ? $sinks : {}}] {
    set absent {}
    foreach corner $corners {
        foreach mode $modes {
            if {![dict exists $sink $corner $mode]} { lappend absent "$mode $corner" }
        }
    }
    if {[llength $absent]} {
        miss "$name ([dict get $sink clock]) has no arrival in [join $absent {, }]"
    } else {
        lappend complete $name
    }
}
dict for {key entry} $files {
    lassign $entry path layout counts count
    set expected [dict get $counts macros]
    set found 0
    dict for {name sink} $sinks {
        if {[dict get $sink kind] eq "macro" && [dict exists $sink {*}$key]} { incr found }
    }
    if {$found != $expected} { miss "$path: $found macro clock pins on the trees, the netlist has $expected" }
}
foreach clock $trees {
    set found 0
    dict for {name sink} $sinks { if {[dict get $sink clock] eq $clock} { incr found } }
    if {!$found} { miss "no sink on $clock" }
}
dict for {name sink} $sinks {
    if {[regexp {^u_ant(\d)/} $name -> n] && [dict get $sink clock] ne "TCLK_A$n"} {
        miss "$name is on [dict get $sink clock], not on its partition's TCLK_A$n"
    }
}

# FIGURES
proc mean {values} {
    if {![llength $values]} { return "" }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc number {value {digits 3}} {
    if {$value eq ""} { return "-" }
    format %.${digits}f $value
}

# Per tree, corner and mode: the port registers' mean, the registers' range
# and their skew. Macro clocks are tapped early on purpose, so they are
# listed but stay out of skew.
set summary {}
if {$figures && ![llength $complete]} {
    miss "no sink has arrivals in every mode and corner"
    set figures 0
}
foreach corner [expr {$figures ? $corners : {}}] {
    foreach mode $modes {
        set block {}
        set all_ports {}
        foreach clock $trees {
            set registers {}
            set ports {}
            set macros {}
            set first ""
            set last ""
            foreach name $complete {
                set sink [dict get $sinks $name]
                if {[dict get $sink clock] ne $clock} continue
                set value [dict get $sink $corner $mode]
                if {[dict get $sink kind] eq "macro"} {
                    lappend macros $value
                    continue
                }
                lappend registers $value
                if {$first eq "" || $value < [lindex $first 1]} { set first [list $name $value] }
                if {$last eq "" || $value > [lindex $last 1]} { set last [list $name $value] }
                if {[dict get $sink kind] eq "port"} { lappend ports $value }
            }
            lappend block {*}$registers
            lappend all_ports {*}$ports
            set skew [expr {[llength $registers] ? [lindex $last 1] - [lindex $first 1] : ""}]
            dict set summary $clock $corner $mode [list [llength $registers] [llength $ports] [llength $macros] \
                [mean $ports] [lindex $first 1] [lindex $last 1] $skew [lindex $first 0] [lindex $last 0] \
                [expr {[llength $macros] ? [tcl::mathfunc::min {*}$macros] : ""}] \
                [expr {[llength $macros] ? [tcl::mathfunc::max {*}$macros] : ""}]]
        }
        set low [tcl::mathfunc::min {*}$block]
        set high [tcl::mathfunc::max {*}$block]
        dict set summary block $corner $mode [list [llength $block] [llength $all_ports] [mean $all_ports] $low $high [expr {$high - $low}]]
    }
}

# VERDICTS
foreach clock [expr {$figures ? $trees : {}}] {
    set limit [expr {$clock eq "TCLK_T" ? $block_skew_limit : $partition_skew_limit}]
    foreach corner $corners {
        foreach mode $modes {
            lassign [dict get $summary $clock $corner $mode] registers ports macros port_mean low high skew
            if {$skew ne "" && $skew > $limit} {
                miss [format "%s skew %.3f ns in %s at the %s corner, over %.1f ns" $clock $skew $mode $corner $limit]
            }
            if {$corner ne "slow"} continue
            if {$port_mean eq ""} {
                miss "$clock has no port register in $mode"
            } elseif {abs($port_mean - $insertion_target) > $insertion_tolerance} {
                miss [format "%s port registers' mean insertion %.3f ns in %s at the slow corner, outside %.1f +-%.2f ns" \
                    $clock $port_mean $mode $insertion_target $insertion_tolerance]
            }
        }
    }
}
foreach corner [expr {$figures ? $corners : {}}] {
    foreach mode $modes {
        lassign [dict get $summary block $corner $mode] registers ports port_mean low high skew
        if {$skew > $block_skew_limit} {
            miss [format "block skew %.3f ns in %s at the %s corner, over %.1f ns" $skew $mode $corner $block_skew_limit]
        }
        if {$corner eq "slow" && abs($port_mean - $insertion_target) > $insertion_tolerance} {
            miss [format "mean insertion of all port registers %.3f ns in %s, outside %.1f +-%.2f ns" \
                $port_mean $mode $insertion_target $insertion_tolerance]
        }
    }
}

# MODE DIFFERENCE
set differences {}
set over {}
foreach name [expr {$figures ? $complete : {}}] {
    set sink [dict get $sinks $name]
    set row [list $name]
    set largest 0.0
    foreach corner $corners {
        set difference [expr {[dict get $sink $corner func_hr] - [dict get $sink $corner func_sv]}]
        lappend row $difference
        set largest [expr {max($largest, abs($difference))}]
        if {abs($difference) > $mode_difference_limit} {
            lappend over [format "%s %s %.3f ns apart at the %s corner" $name [dict get $sink clock] $difference $corner]
        }
    }
    lappend differences [list $largest {*}$row]
}
set differences [lsort -real -decreasing -index 0 $differences]
foreach text [lrange $over 0 19] { miss "mode difference $text, over $mode_difference_limit ns" }
if {[llength $over] > 20} { miss "and [expr {[llength $over] - 20}] more sinks over $mode_difference_limit ns" }

# HEADER
set run [setting INSERTION_RUN ""]
if {$run eq "" && [file readable runs/index.rst]} {
    set channel [open runs/index.rst]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s+\* - (r\d+)\s*$} $line -> name]} { set run $name }
    }
    close $channel
}
if {$run eq ""} { set run unknown }
if {[catch {exec git rev-parse HEAD} commit]} { set commit "unknown ($commit)" }
if {![catch {exec git status --porcelain --untracked-files=no} changes] && $changes ne ""} {
    append commit " with uncommitted changes"
}
set date [clock format [clock seconds] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set verdict [expr {[llength $misses] ? "FAIL, [llength $misses] misses" : "PASS"}]

# REPORT
set report [setting INSERTION_REPORT runs/insertion_report.txt]
set lines {}
lappend lines "Generated by scripts/insertion_report.tcl from the flat arrivals in $out; do not edit."
lappend lines ""
lappend lines "Mode-to-mode insertion report of trk_bank"
lappend lines ""
foreach label {top_layout top_netlist partition_netlist} {
    if {[dict exists $layout_of $label]} {
        lappend lines [format "%-22s %s" $label [dict get $layout_of $label]]
    } else {
        lappend lines [format "%-22s missing" $label]
    }
}
foreach corner $corners {
    foreach label {top_spef partition_spef} {
        set key "$label $corner"
        lappend lines [format "%-22s %s" "$label $corner" [expr {[dict exists $layout_of $key] ? [dict get $layout_of $key] : "missing"}]]
    }
}
lappend lines [format "%-22s %s" run $run]
lappend lines [format "%-22s %s" commit $commit]
lappend lines [format "%-22s %s" date $date]
lappend lines [format "%-22s %s" verdict $verdict]
lappend lines ""
lappend lines "Insertion is the clock arrival at a sink from the clock pins (clkh in func_hr, clks in func_sv), midway between"
lappend lines "early and late arrival with 5% OCV. Limits: the mean insertion of each tree's port registers within"
lappend lines [format "%.1f +-%.2f ns at the slow corner, register skew %.1f ns in a partition's tree and %.1f ns in the top's tree" \
    $insertion_target $insertion_tolerance $partition_skew_limit $block_skew_limit]
lappend lines [format "and across the block, and every sink's insertion in func_hr within %.2f ns of func_sv, at both corners." $mode_difference_limit]
lappend lines "Macro clock pins are tapped early on purpose and stay out of skew."

if {[llength $misses]} {
    lappend lines ""
    lappend lines "MISSES"
    foreach text $misses { lappend lines "  $text" }
}

proc sink_line {name} {
    set sink [dict get $::sinks $name]
    set columns {}
    foreach corner $::corners {
        set high [dict get $sink $corner func_hr]
        set survey [dict get $sink $corner func_sv]
        lappend columns [format "%7.3f %7.3f %7.3f" $high $survey [expr {$high - $survey}]]
    }
    format "%-60s %-7s %-8s %s   %s" $name [dict get $sink clock] [dict get $sink kind] {*}$columns
}

if {$figures} {
    lappend lines ""
    lappend lines "TREES"
    lappend lines [format "%-8s %-9s %-6s %-8s %9s %6s %6s %10s %8s %8s %7s %6s %10s %10s" \
        tree mux corner mode registers ports macros "port mean" min max skew limit "macro min" "macro max"]
    foreach clock $trees {
        set limit [expr {$clock eq "TCLK_T" ? $block_skew_limit : $partition_skew_limit}]
        foreach corner $corners {
            foreach mode $modes {
                if {![dict exists $summary $clock $corner $mode]} continue
                lassign [dict get $summary $clock $corner $mode] registers ports macros port_mean low high skew first last macro_low macro_high
                lappend lines [format "%-8s %-9s %-6s %-8s %9d %6d %6d %10s %8s %8s %7s %6.1f %10s %10s" \
                    $clock [dict get $tree_mux $clock] $corner $mode $registers $ports $macros [number $port_mean] \
                    [number $low] [number $high] [number $skew] $limit [number $macro_low] [number $macro_high]]
            }
        }
    }
    lappend lines ""
    lappend lines "Earliest and latest register of each tree:"
    foreach clock $trees {
        foreach corner $corners {
            foreach mode $modes {
                if {![dict exists $summary $clock $corner $mode]} continue
                lassign [dict get $summary $clock $corner $mode] registers ports macros port_mean low high skew first last
                lappend lines [format "  %-8s %-6s %-8s %s %s, %s %s" $clock $corner $mode [number $low] $first [number $high] $last]
            }
        }
    }

    lappend lines ""
    lappend lines "BLOCK"
    lappend lines [format "%-6s %-8s %9s %6s %10s %8s %8s %7s %6s" corner mode registers ports "port mean" min max skew limit]
    foreach corner $corners {
        foreach mode $modes {
            if {![dict exists $summary block $corner $mode]} continue
            lassign [dict get $summary block $corner $mode] registers ports port_mean low high skew
            lappend lines [format "%-6s %-8s %9d %6d %10s %8s %8s %7s %6.1f" $corner $mode $registers $ports \
                [number $port_mean] [number $low] [number $high] [number $skew] $block_skew_limit]
        }
    }

    lappend lines ""
    lappend lines "MODE DIFFERENCE"
    lappend lines [format "%-6s %7s %11s %9s %8s  %s" corner sinks "macro pins" "over 0.15" largest "at"]
    foreach corner $corners index {1 2} {
        set largest ""
        set macros 0
        set count 0
        set beyond 0
        foreach row $differences {
            set name [lindex $row 1]
            set value [lindex $row [expr {$index + 1}]]
            incr count
            if {[dict get $sinks $name kind] eq "macro"} { incr macros }
            if {abs($value) > $mode_difference_limit} { incr beyond }
            if {$largest eq "" || abs($value) > abs([lindex $largest 1])} { set largest [list $name $value] }
        }
        if {$largest ne ""} {
            lappend lines [format "%-6s %7d %11d %9d %8.3f  %s" $corner $count $macros $beyond [lindex $largest 1] [lindex $largest 0]]
        }
    }

    set columns [format "%-60s %-7s %-8s %7s %7s %7s   %7s %7s %7s" sink tree kind "hr slow" "sv slow" diff "hr fast" "sv fast" diff]

    lappend lines ""
    lappend lines "TWENTY WORST SINKS"
    lappend lines "By the larger difference of the two corners, func_hr less func_sv, in ns."
    lappend lines $columns
    foreach row [lrange $differences 0 [expr {$worst_count - 1}]] { lappend lines [sink_line [lindex $row 1]] }

    lappend lines ""
    lappend lines "MACRO CLOCK PINS"
    lappend lines $columns
    foreach name [lsort -dictionary $complete] {
        if {[dict get $sinks $name kind] eq "macro"} { lappend lines [sink_line $name] }
    }

    lappend lines ""
    lappend lines "EVERY SINK"
    lappend lines $columns
    foreach name [lsort -dictionary $complete] { lappend lines [sink_line $name] }
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel

foreach text [lrange $misses 0 19] { puts "FAIL $text" }
puts "insertion_report: [llength $complete] sinks on five trees, report in $report, $verdict"
exit [expr {[llength $misses] ? 1 : 0}]
