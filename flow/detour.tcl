# Symi-DE: route again the nets that the ECO's routing made much longer
#
# The ECO stage routes its touched nets in one incremental global route on
# the routed block, where the other nets' wires leave little room in the
# crowded send-queue window. On run eco-8 it put two nets of the send-queue
# index round that window on M6 and M7: u_sq_table.index_bus[1] had 51 um
# of wire before the ECO and 250 um after it (11.1 to 47.7 fF), net11619
# 66 um and 234 um (14.8 to 46.8 fF), and every one of the 30 worst setup
# paths ran through them (-151.3 ps after the vt_swap stage).
#
# flow/detour.py lists the nets whose extracted capacitance grew more than
# twice and by more than 3 fF against the routing stage's SPEF. Their wires
# come off here and they are routed globally alone, the block's other wires
# taken as they stand. In a scratch session on eco-8's routed database the
# eight nets that the list names then took 334 um of global route wire, and
# index_bus[1]'s guides 111 um against 323 um from the ECO's global route.
# The stage writes NAME_placed.odb with those nets unrouted and eco_route.sh
# routes them in sessions of their own, as in the ECO stage. With no net
# listed, it writes the routed database unchanged.
#
# Settings from the environment:
#   DETOUR_START   routed database      $build/eco.odb
#   DETOUR_NETS    list of nets         $build/reports/detour_nets.txt
#   DETOUR_DB      database written     $build/detour.odb
#                  (with nets to route: $build/detour_placed.odb)

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] names.tcl]

proc detour_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set start [detour_setting DETOUR_START $build/eco.odb]
set list_file [detour_setting DETOUR_NETS $build/reports/detour_nets.txt]
set result [detour_setting DETOUR_DB $build/detour.odb]
set placed [file join [file dirname $result] "[file rootname [file tail $result]]_placed.odb"]

read_db $start
set block [ord::get_db_block]
# The SPEF's net names (names.tcl)
rename_clashing_nets $block

set channel [open $list_file]
set names [split [string trim [read $channel]] "\n"]
close $channel
set report [open $build/reports/detour.txt w]

if {[llength $names] == 0 || [lindex $names 0] eq ""} {
  puts $report "detour        no net grew over the limit; database passed on unchanged"
  close $report
  write_db $result
  exit
}

# The SPEF spells bus bits without escapes; the database may keep them
proc detour_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

set nets {}
foreach name $names {
  set net [detour_net $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 80 "detour: net $name of $list_file is not in the database"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    utl::error FLW 81 "detour: net $name is a supply net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # The global router's own procedure that names the nets to route; the
  # other nets keep their wires and guides
  grt::add_net_to_route $net
  lappend nets $net
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -allow_congestion -verbose
foreach net $nets {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  if {$length == 0} {
    utl::error FLW 82 "detour: net [$net getName] has no guide after global routing"
  }
  puts $report [format "detour        %s: guides %.1f um" [$net getName] [expr {$length / double([$block getDbUnitsPerMicron])}]]
}
puts $report "detour        [llength $nets] nets unrouted and routed globally again"
close $report
write_db $placed
