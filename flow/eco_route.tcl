# Symi-DE detailed routing of the ECO stage's touched nets
#
# Reads eco_placed.odb, where the ECO stage (eco.tcl) left the touched nets
# unrouted with their guides, and routes them. Where the router stops on a
# pin without access point (DRT-1231), the nets of that pin's cell are
# unrouted too, eco_placed.odb is written again and the session exits with
# status 3, so that eco_route.sh routes in a new session. On flow-7 a second
# attempt in the same session stopped at the same three pins.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reroute.tcl]

read_db $build/eco_placed.odb
set block [ord::get_db_block]
read_corners
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report [open $build/reports/eco.txt a]
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} "$output\n$message"]
  if {![string match *DRT-1231* "$output\n$message"] || [llength $pins] == 0} {
    error $message
  }
  set touched [dict create]
  set found {}
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for pin $pin"
    }
    reroute_touch touched $inst
    lappend found $pin
  }
  reroute_unroute $touched
  write_db $build/eco_placed.odb
  puts $report "routing       attempt $attempt stopped on DRT-1231 at [join $found {, }]; [dict size $touched] nets of their cells unrouted"
  close $report
  utl::warn FLW 61 "detailed routing stopped on DRT-1231 at [llength $found] pins; their cells' nets are unrouted for a new session"
  exit 3
}
set markers [reroute_markers $output $build/reports/eco_markers.txt]
puts $report "routing       attempt $attempt: $markers router markers"

# Fill again, as in routing
set fill_masters [concat {*}[lmap flavor $flavors {string map [list _L _$flavor] $fill_cells}]]
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $build/eco.odb
puts $report "timing after the repair: see the final stage's report"
close $report
