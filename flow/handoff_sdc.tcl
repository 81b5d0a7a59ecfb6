source flow/settings.tcl
set mode $::env(SIGNOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $handoff $work
set started [clock seconds]

# DESIGN
# All three corners in one session, only to measure the clock arrivals that
# the port budgets count from. The top reads the partition's models of the
# same mode.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
    foreach name [dict get $corner_libs $corner] {
        read_liberty -corner $corner [liberty_file $name]
    }
    if {$level eq "trk_bank"} { read_liberty -corner $corner $handoff/trk_ant_${mode}_$corner.lib }
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
read_rc
foreach corner $corners {
    read_spef -corner $corner $build_dir/[dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]
}

# PORT CLOCKS
# The project's constraints count each port from the register of its clock
# that lies nearest the mean arrival. The chip's constraints count them from
# a virtual clock instead. CORRELATOR carries the correlator's insertion,
# 5.1 ns at the slow corner, and at the other corners the bank's own mean
# arrival at its tracking registers, which the correlator must match. FABRIC
# carries the bank's own mean arrival at its AHB registers.
proc mean_arrivals {clock} {
    global corners
    set means {}
    foreach corner $corners { dict set means $corner [format %.4f [mean_clock_arrival $clock $corner]] }
    return $means
}
if {$level eq "trk_bank"} {
    set correlator [mean_arrivals TCLK_T]
    set measured_slow [dict get $correlator slow]
    dict set correlator slow 5.1000
    set fabric_clock [expr {$mode eq "shift" ? "SCLK" : "HCLK_T"}]
    set virtual [dict create TCLK_T CORRELATOR $fabric_clock FABRIC]
    set latency [dict create CORRELATOR $correlator FABRIC [mean_arrivals $fabric_clock]]

    # The chip keeps one tree for its correlator and formatter in every mode,
    # so in shift CORRELATOR takes the latency of func_hr, which is written
    # first, and not the bank's own shift arrival. The partition's file below
    # still reads the bank's own arrival.
    if {$mode eq "shift"} {
        set input [open $work/trk_bank_func_hr.correlator]
        dict set latency CORRELATOR [string trim [read $input]]
        close $input
    }
    set output [open $work/trk_bank_$mode.correlator w]
    puts $output $correlator
    close $output
    puts "handoff: TCLK_T mean arrival $measured_slow ns at the slow corner, against the correlator's 5.1 ns"
} else {
    # The partition's TCLK takes as source latency the part of the top's tree
    # ahead of its pin, so that its registers also sit at the correlator's
    # insertion.
    set input [open $work/trk_bank_$mode.correlator]
    set correlator [string trim [read $input]]
    close $input
    set own [mean_arrivals TCLK]
    set source {}
    foreach corner $corners {
        dict set source $corner [format %.4f [expr {[dict get $correlator $corner] - [dict get $own $corner]}]]
    }
    set virtual [dict create TCLK CORRELATOR]
    set latency [dict create CORRELATOR $correlator]
}
dict for {name values} $latency { puts "handoff: $level $mode $name latency $values" }

# WRITTEN CONSTRAINTS
# Commands are joined across their continuation lines, and write_sdc's own
# header is dropped.
set written $work/${level}_${mode}_written.sdc
write_sdc $written
set input [open $written]
set text [string map [list "\\\n" ""] [read $input]]
close $input
set commands {}
foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && [string index $line 0] ne "#"} { lappend commands $line }
}

# Port delays move from their reference register to the virtual clock, and
# the virtual clock joins its real clock in every exception between clocks.
set rewritten {}
set delays 0
foreach command $commands {
    set verb [lindex [split $command] 0]
    if {$verb in {set_input_delay set_output_delay}} {
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $command -> clock] || ![dict exists $virtual $clock]} {
            error "handoff: no virtual clock for the port delay: $command"
        }
        set command [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command ""]
        set command [string map [list "\[get_clocks \{$clock\}\]" "\[get_clocks \{[dict get $virtual $clock]\}\]"] $command]
        incr delays
    } elseif {$verb eq "set_driving_cell"} {
        # write_sdc names the library of the first corner, which a session at
        # another corner does not have.
        set command [regsub { -library \S+} $command ""]
    } elseif {$verb in {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
        dict for {clock name} $virtual {
            set command [string map [list "\[get_clocks \{$clock\}\]" "\[get_clocks \{$clock $name\}\]"] $command]
        }
    }
    lappend rewritten $command
}
if {!$delays} { error "handoff: $written holds no port delay" }
foreach command $rewritten {
    if {[string match "*-reference_pin*" $command]} { error "handoff: a reference pin is left: $command" }
}

# Virtual clocks, after the last command that defines or sets a real clock.
set block [list "" "# PORT CLOCKS"]
if {$level eq "trk_bank"} {
    lappend block \
        "# CORRELATOR stands for the correlator's and the formatter's port registers. Its latency" \
        "# is their clock insertion from the chip's clock pins, 5.1 ns at the slow corner, and the" \
        "# bank's own at the other corners. FABRIC stands for the AHB master's registers and" \
        "# carries the bank's insertion at its AHB registers."
    if {$mode eq "shift"} {
        lappend block "# In shift CORRELATOR keeps the insertion of func_hr, because the chip keeps one tree."
    }
} else {
    lappend block \
        "# CORRELATOR stands for the correlator's and the top's registers at this partition's" \
        "# ports, with the correlator's insertion, 5.1 ns at the slow corner. TCLK's source" \
        "# latency is the part of the top's tree ahead of the partition's clock pin."
}
lappend block \
    "# Each latency takes the early and late derates of the bank's own trees." \
    "# Set trk_corner to typ or fast before reading this file at those corners."
lappend block "if {!\[info exists trk_corner\]} { set trk_corner slow }"
set derates {early 1.0 late 1.0}
foreach command $commands {
    if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $command -> side value]} { dict set derates [string range $side 1 end] $value }
}
proc latency_lines {variable values target} {
    global derates
    set lines [list "set $variable \[dict get {$values} \$trk_corner\]"]
    foreach side {early late} {
        lappend lines "set_clock_latency -source -$side \[expr {[dict get $derates $side] * \$$variable}\] \[get_clocks {$target}\]"
    }
    return $lines
}
dict for {clock name} $virtual {
    set period [format %.4f [get_property [lindex [get_clocks $clock] 0] period]]
    lappend block "create_clock -name $name -period $period"
    lappend block {*}[latency_lines [string tolower $name]_insertion [dict get $latency $name] $name]
    foreach command $commands {
        if {[regexp "^set_clock_uncertainty (-setup|-hold) (\\S+) $clock\$" $command -> side value]} {
            lappend block "set_clock_uncertainty $side $value $name"
        }
    }
}
if {$level eq "trk_ant"} {
    lappend block {*}[latency_lines tclk_source $source TCLK]
}
lappend block ""
set last 0
set index 0
foreach command $rewritten {
    if {[lindex [split $command] 0] in {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock}} {
        set last $index
    }
    incr index
}
set rewritten [linsert $rewritten [expr {$last + 1}] {*}$block]

set output [open $handoff/${level}_$mode.sdc w]
puts $output "# Written by flow/handoff_sdc.tcl from constraints/$level.sdc in $mode, on $build_dir/final.odb"
puts $output [join $rewritten "\n"]
close $output
puts "handoff: $level $mode constraints, $delays port delays on virtual clocks, in [expr {[clock seconds] - $started}] s"
