# Symi-DE: size up the buffers that drive slow nets on routed wires
#
# On flow-7's routed wires (ECO left out), nine buffers, BUFx5 and BUFx10,
# drove broadcast nets of 12 to 127 loads whose far loads read 306 to 336 ps
# at SS against the limit of 320 ps. The ECO stage's repair_design split two
# of those nets with BUFx24 load_slew buffers, judged on placement
# estimates, and on their routed wires the far loads read 0.58 ns (run
# eco-1, run record flow-7). The same nine buffers as BUFx24, on the same
# wires, read at most 307 ps (run record flow-7). So on routed wires the
# driver is sized up, in place, before any repair adds buffers.

# Size up to master_name every buffer that drives a net with a load pin
# over limit_ps of slew; returns the number of buffers sized. A buffer that
# is already the master, or bigger, stays, and so does one held by
# set_dont_touch.
proc size_slow_net_drivers {limit_ps master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "electrical: no master $master_name"
  }
  set order {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set target [lsearch $order [regsub {_ASAP7.*$} $master_name {}]]
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$slew eq "" || $fall eq ""} {
      continue
    }
    if {max($slew, $fall) <= $limit_ps} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[$inst isDoNotTouch]} {
      continue
    }
    set size [lsearch $order [regsub {_ASAP7.*$} [[$inst getMaster] getName] {}]]
    if {$size >= 0 && $size < $target} {
      dict set drivers [$inst getName] $inst
    }
  }
  dict for {name inst} $drivers {
    $inst swapMaster $master
  }
  return [dict size $drivers]
}
