# Symi-DE net names apart from instance names
#
# Verilog and SPEF keep nets and instances in one name space. The tree
# stage names its trunk and pad buffers after the nets that they drive
# (clk_trunk_*, clk_pad_*): on flow-7's routed database sign-off's netlist
# reader refused the written netlist, and the SPEF reader took the nodes of
# those nets (clk_pad_0:12) for pins of the buffers and dropped them
# (STA-1652). Each such net takes a suffix. Names only change, no wire or
# pin, and the same database always gets the same names, so a stage that
# reads a SPEF written after this rename applies it first.
proc rename_clashing_nets {block} {
  set renamed 0
  foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net eq "NULL"} {
      continue
    }
    set name "[$net getName]_net"
    while {[$block findNet $name] ne "NULL"} {
      append name _
    }
    if {![$net rename $name]} {
      error "names: net [$net getName] could not be renamed $name"
    }
    incr renamed
  }
  puts "names: $renamed nets renamed apart from the instances of the same name"
  return $renamed
}
