set ::env(FLOW_LEVEL) trk_ant
source flow/settings.tcl

proc refuse {text} {
    puts "FAIL $text"
    puts "partition_handoff: cannot run"
    exit 1
}

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLOW_CORNER)
set handoff $::env(PARTITION_HANDOFF_DIR)
set out $::env(PARTITION_HANDOFF_OUT)
file mkdir $out

# DESIGN
# The routed partition alone, at one corner, under the constraints that the
# chip receives for it in this mode.
set constraints $handoff/trk_ant_$mode.sdc
set parasitics $build_dir/[dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
foreach file [list $constraints $parasitics $build_dir/final.odb] {
    if {![file isfile $file]} { refuse "no file at $file" }
}
read_views $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
set trk_corner $corner
read_sdc $constraints
read_rc
read_spef $parasitics

# PORTS
# Each port's worst setup and hold path, inputs to the registers and registers
# to the outputs. A port without a path under the constraints is an error,
# apart from the clock, the supplies and the test inputs, which case analysis
# holds, and the reset's hold, which the constraints leave out because the
# reset is asserted asynchronously.
set untimed {tclk scan_en scan_mode VDD VSS}
set pathless {hold {rst_n}}
set rows {}
set failures 0

# A listed miss: the pending row partition_handoff_timing gives the worst
# setup and hold slack that may stand ("setup -0.20 ns, hold -0.01 ns"), and
# a miss no worse than that is reported as listed.
set listed {}
set pending_file $::env(PARTITION_HANDOFF_PENDING)
if {![file isfile $pending_file]} { refuse "no pending list at $pending_file" }
set channel [open $pending_file]
while {[gets $channel line] >= 0} {
    if {[lindex [split [string trim $line]] 0] ne "partition_handoff_timing"} continue
    if {![regexp {setup (-?[0-9.]+) ns, hold (-?[0-9.]+) ns} $line -> listed_setup listed_hold]} {
        refuse "$pending_file: the row partition_handoff_timing gives no setup and hold figures"
    }
    set listed [dict create setup $listed_setup hold $listed_hold]
}
close $channel
set listed_misses 0
foreach port [get_ports *] {
    set name [get_name $port]
    set base [regsub {\[\d+\]$} $name ""]
    if {$base in $untimed} continue
    set direction [get_property $port direction]
    foreach side {setup hold} {
        set delay [expr {$side eq "setup" ? "max" : "min"}]
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        }
        if {![llength $paths]} {
            dict set rows $base $side [list none $name]
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {![dict exists $rows $base $side] || [lindex [dict get $rows $base $side] 0] eq "none"
                || $slack < [lindex [dict get $rows $base $side] 0]} {
            dict set rows $base $side [list $slack $name]
        }
    }
}

set report [open $out/${mode}_$corner.txt w]
puts $report [format "# partition hand-off constraints %s at the %s corner, on %s" $constraints $corner $build_dir/final.odb]
puts $report [format "%-16s %10s %-22s %10s %-22s" port "setup ns" "worst bit" "hold ns" "worst bit"]
dict for {base sides} $rows {
    set cells {}
    foreach side {setup hold} {
        lassign [dict get $sides $side] slack name
        if {$slack eq "none" && [dict exists $pathless $side] && $base in [dict get $pathless $side]} {
            lappend cells "-" $name
        } elseif {$slack eq "none"} {
            lappend cells "none" $name
            puts "FAIL $mode $corner: $name has no $side path under the hand-off constraints"
            incr failures
        } else {
            lappend cells [format %.3f $slack] $name
            if {$slack < 0 && [dict exists $listed $side] && $slack >= [dict get $listed $side]} {
                puts [format "LISTED %s %s: %s misses %s by %.3f ns, within the pending row" $mode $corner $name $side [expr {-$slack}]]
                incr listed_misses
            } elseif {$slack < 0} {
                puts [format "FAIL %s %s: %s misses %s by %.3f ns" $mode $corner $name $side [expr {-$slack}]]
                incr failures
            }
        }
    }
    puts $report [format "%-16s %10s %-22s %10s %-22s" $base {*}$cells]
}
puts $report "# end"
close $report
puts [format "partition_handoff: %s %s, %d port groups, setup wns %.3f, hold wns %.3f, %d failures, %d listed misses" \
    $mode $corner [dict size $rows] [worst_slack -max] [worst_slack -min] $failures $listed_misses]
if {$failures} { exit 1 }
