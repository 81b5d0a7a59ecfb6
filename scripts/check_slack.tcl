# Run as: tclsh scripts/check_slack.tcl BUILD_DIR PENDING_FILE [eco]
lassign $argv build_dir pending_file scope
set levels {trk_ant trk_bank}
set modes {func_hr func_sv shift}
set misses 0

proc miss {text} {
    global misses
    puts "FAIL $text"
    incr misses
}

# PENDING ROWS
# A row's key is its first word, and the rest is its reason.
if {[catch {open $pending_file} channel]} {
    puts "FAIL cannot read $pending_file"
    exit 1
}
set listed {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set key [lindex [split $line] 0]
    dict set listed $key [string trim [string range $line [string length $key] end]]
}
close $channel

# PLACED SETUP SLACK
# The timing stage writes the worst setup slack on the first line of each report.
# An ECO's folder has no placement stage of its own, only its final reports.
foreach level [expr {$scope eq "eco" ? {} : $levels}] {
    foreach mode $modes {
        set report $build_dir/$level/timing_$mode.rpt
        set key placed_setup_${level}_$mode
        if {[catch {open $report} channel]} {
            miss "$level $mode: no timing report at $report"
            continue
        }
        set first [gets $channel]
        close $channel
        if {![regexp {^worst slack max (-?[0-9.]+)$} $first -> slack]} {
            miss "$level $mode: unreadable first line '$first'"
            continue
        }
        if {$slack < 0 && ![dict exists $listed $key]} {
            miss "$level $mode: setup slack $slack ns, not listed as $key"
        } elseif {$slack >= 0 && [dict exists $listed $key]} {
            miss "$level $mode: setup slack $slack ns is met, so the row $key must go"
        } else {
            puts "ok   $level $mode: setup slack $slack ns"
        }
    }
}

# LATER STAGES
# Where a level got past placement, the flow's report holds one line per stage,
# mode and corner, and the router's violation file must be empty.
foreach level $levels {
    set summary $build_dir/$level/report.txt
    if {([file exists $build_dir/$level/cts.odb] || $scope eq "eco") && ![file exists $summary]} {
        miss "$level: clock tree built but no report at $summary"
    }
    if {[file exists $summary]} {
        set channel [open $summary]
        foreach line [split [string trim [read $channel]] \n] {
            if {![regexp {^(\S+) (\S+) (\S+) (\S+): setup wns (-?[0-9.]+) tns \S+, hold wns (-?[0-9.]+) } $line -> name stage mode corner setup hold]} {
                miss "$level: unreadable report line '$line'"
                continue
            }
            set key ${stage}_slack_${level}_$mode
            if {($setup < 0 || $hold < 0) && ![dict exists $listed $key]} {
                miss "$level $stage $mode $corner: setup $setup ns, hold $hold ns, not listed as $key"
            } else {
                puts "ok   $level $stage $mode $corner: setup $setup ns, hold $hold ns"
            }
        }
        close $channel
    }
    # The ECO stage routes again, so its violation file holds the last word.
    # Release 1.2's top ECO routes in the session of the mode that needed
    # delay cells and names its file after that mode.
    set violations ""
    if {[file exists $build_dir/$level/eco.odb]} {
        set violations $build_dir/$level/eco_drc.rpt
        set port_hold [lsort [glob -nocomplain $build_dir/$level/port_hold_*_drc.rpt]]
        if {![file exists $violations] && [llength $port_hold]} { set violations $port_hold }
    } elseif {[file exists $build_dir/$level/routed.odb]} {
        set violations $build_dir/$level/route_drc.rpt
    }
    foreach file $violations {
        if {![file exists $file]} {
            miss "$level: routed, but no router violation file at $file"
        } elseif {[file size $file] > 0 && ![dict exists $listed router_drc_$level]} {
            miss "$level: the router left violations in $file, not listed as router_drc_$level"
        } else {
            puts "ok   $level: router violations of [file tail $file] [expr {[file size $file] > 0 ? "listed" : "none"}]"
        }
    }
    # A release 1.2 ECO routes again in its repairs per mode too.
    foreach violations [lsort [glob -nocomplain $build_dir/$level/mode_repair_*_drc.rpt]] {
        if {[file size $violations] > 0 && ![dict exists $listed router_drc_$level]} {
            miss "$level: the router left violations in $violations, not listed as router_drc_$level"
        } else {
            puts "ok   $level: router violations of [file tail $violations] [expr {[file size $violations] > 0 ? "listed" : "none"}]"
        }
    }
}

if {$misses > 0} {
    puts "check_slack: $misses misses"
    exit 1
}
puts "check_slack: pass"
