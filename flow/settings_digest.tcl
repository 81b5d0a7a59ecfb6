# Prints the flow's settings as one level reads them, for the content stamps:
# a value given per level counts only with the level's own entry, and the
# settings that only the top's steps read count for the top alone, so that a
# change for the top does not redo the partition's stages.
set level_name [lindex $argv 0]
set ::env(FLOW_LEVEL) $level_name
source flow/settings.tcl

set levels {trk_ant trk_bank}
foreach name [lsort [info globals]] {
    if {$name in {env argv argc argv0 levels level_name name top_settings} || [string match tcl* $name] || [string match auto_* $name]} continue
    if {$level_name ne "trk_bank" && $name in $top_settings} continue
    if {[array exists ::$name]} continue
    set value [set ::$name]
    if {![catch {dict keys $value} keys] && [lsort $keys] eq $levels} {
        set value [dict get $value $level_name]
    }
    puts "$name = $value"
}
foreach name [lsort [info procs]] {
    if {[string match auto_* $name] || $name in {tclLog unknown}} continue
    puts "proc $name {[info args $name]} {[info body $name]}"
}
