# A registered output's flop carries the port's name (m_axis_tdata[162]), and so did the net
# from its buffer to the port. OpenSTA's SPEF reader then takes the net's node
# m_axis_tdata[162]:6 for pin 6 of that flop and drops the node's parasitics (STA-1652),
# so such nets get the suffix _port; the netlist joins them to the ports by assign.
# Every session that writes or reads a routed design's SPEF renames them first.
proc rename_port_nets {block} {
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set name [$net getName]
    if {[$block findInst $name] eq "NULL" && [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL"} continue
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      $net rename "${base}_port\[$bit\]"
    } else {
      $net rename "${name}_port"
    }
    incr renamed
  }
  return $renamed
}
