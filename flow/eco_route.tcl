# Symi-DE detailed routing of an ECO's touched nets
#
# Reads the database where the ECO stage (eco.tcl) or a revision B round
# (eco/round_*.tcl) left the touched nets unrouted with their guides, and
# routes them. Where the router stops on a pin without access point
# (DRT-1231), the nets of that pin's cell are unrouted too, the input
# database is written again and the session exits with status 3, so that
# eco_route.sh routes in a new session. On flow-7 a second attempt in the
# same session stopped at the same three pins.
#
# ROUTE_LABEL names the reports (default eco: reports/eco.txt,
# eco_drc.rpt, eco_markers.txt), ROUTE_PLACED the input database (default
# eco_placed.odb) and ROUTE_DB the routed one (default eco.odb).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reroute.tcl]

proc route_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set label [route_setting ROUTE_LABEL eco]
set placed [route_setting ROUTE_PLACED $build/eco_placed.odb]
set routed [route_setting ROUTE_DB $build/eco.odb]

read_db $placed
set block [ord::get_db_block]
read_corners
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report [open $build/reports/$label.txt a]
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]

utl::teeStringBegin
# ROUTE_ITERATIONS caps the router's passes for a trial
set passes {}
if {[route_setting ROUTE_ITERATIONS ""] ne ""} {
  set passes [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
set failed [catch {detailed_route -output_drc $build/reports/${label}_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$passes} message]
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
  write_db $placed
  puts $report "routing       attempt $attempt stopped on DRT-1231 at [join $found {, }]; [dict size $touched] nets of their cells unrouted"
  close $report
  utl::warn FLW 61 "detailed routing stopped on DRT-1231 at [llength $found] pins; their cells' nets are unrouted for a new session"
  exit 3
}
set markers [reroute_markers $output $build/reports/${label}_markers.txt]
puts $report "routing       attempt $attempt: $markers router markers"

# Fill again, as in routing
set fill_masters [concat {*}[lmap flavor $flavors {string map [list _L _$flavor] $fill_cells}]]
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $routed
puts $report "timing after the repair: see the final stage's report"
close $report
