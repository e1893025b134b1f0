# ------------------------------------------------------------------------------
# design_json.tcl -- print one key of design.json for make
# ------------------------------------------------------------------------------
# Usage: tclsh design_json.tcl FILE KEY

package require json

lassign $argv path key
set channel [open $path r]
set design [json::json2dict [read $channel]]
close $channel
if {[dict exists $design $key] && [dict get $design $key] ne "null"} {
    puts [join [dict get $design $key] " "]
}
