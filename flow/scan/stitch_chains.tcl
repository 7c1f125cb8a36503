# ----------------------------------------------------------------------------
# stitch_chains.tcl
# Scan chains by placement, one clock per chain
# ----------------------------------------------------------------------------

# The port whose net reaches a clock pin, through clock gates and buffers
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set next $input; break }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

proc scan_flop_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_port_x {block name} {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Flops of master pattern are cut into as many stripes as their clock has chains, each
# stripe walked up its west half and down its east half, so chains start and end at the
# south edge. Chain i runs from in_port[i] to out_port[i].
#
# With -groups {clock indexes ...} each clock port gets the chains of its own indexes and
# every flop must reach one of these clocks. Without it, every in_port bit takes a chain
# and all flops must share one clock.
proc stitch_scan_chains {pattern in_port out_port max_length first_stage args} {
  set block [ord::get_db_block]

  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${in_port}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend ports $index
    }
  }
  if {[llength $ports] == 0} {
    error "scan stitch: no $in_port ports"
  }

  set groups {}
  if {[llength $args] == 2 && [lindex $args 0] eq "-groups"} {
    set groups [lindex $args 1]
    dict for {clock indexes} $groups {
      foreach index $indexes {
        if {$index ni $ports} {
          error "scan stitch: chain $index of $clock has no port $in_port\[$index\]"
        }
      }
    }
  } elseif {[llength $args] != 0} {
    error "scan stitch: unknown options $args"
  }

  # Flops and their clock
  set flops {}
  set roots {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan stitch: [$inst getName] is already stitched"
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    dict incr roots $root
    lassign [scan_flop_center $inst] x y
    lappend flops [list $x $y $inst $root]
  }

  if {$groups eq ""} {
    if {[dict size $roots] != 1 || [lindex [dict keys $roots] 0] eq ""} {
      error "scan stitch: flops are clocked from [dict keys $roots], one clock port is needed"
    }
    set groups [dict create [lindex [dict keys $roots] 0] $ports]
  }
  dict for {root count} $roots {
    if {![dict exists $groups $root]} {
      error "scan stitch: $count flops are clocked from '$root', which has no chains"
    }
  }

  set chain_count 0
  dict for {clock indexes} $groups {
    set members {}
    foreach flop $flops {
      if {[lindex $flop 3] eq $clock} { lappend members $flop }
    }
    incr chain_count [scan_stitch_group $block $members $indexes $in_port $out_port $max_length $first_stage $clock]
  }
  return $chain_count
}

# Flops of a half stripe in walking order. The flops of each clock net stay together, so
# that a chain crosses between gated branches of the tree once per net and not at every
# hop, where the branches' skew would call for hold buffers. The nets follow one another
# by their mean y, and the flops of a net by their own.
proc scan_gate_order {flops direction} {
  set nets {}
  foreach flop $flops {
    set net [[[lindex $flop 2] findITerm CLK] getNet]
    dict lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
  }
  set ranked {}
  dict for {name members} $nets {
    set sum 0.0
    foreach flop $members { set sum [expr {$sum + [lindex $flop 1]}] }
    lappend ranked [list [expr {$sum / [llength $members]}] $name]
  }
  set order {}
  foreach entry [lsort -real $direction -index 0 [lsort -index 1 $ranked]] {
    lappend order {*}[lsort -real $direction -index 1 [dict get $nets [lindex $entry 1]]]
  }
  return $order
}

# Stitches the flops of one clock into the chains of the given port indexes
proc scan_stitch_group {block flops indexes in_port out_port max_length first_stage clock} {
  set chain_count [llength $indexes]
  set flop_count  [llength $flops]
  if {$flop_count > $chain_count * $max_length} {
    error "scan stitch: $flop_count flops on $clock exceed $chain_count chains of $max_length"
  }

  # Port pairs in order along the edge
  set pairs {}
  foreach index $indexes {
    set x [expr {([scan_port_x $block ${in_port}\[$index\]] + [scan_port_x $block ${out_port}\[$index\]]) / 2}]
    lappend pairs [list $x $index]
  }
  set pairs [lsort -real -index 0 $pairs]

  # Stripes of equal size along x
  set flops [lsort -real -index 0 $flops]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $flop_count / $chain_count}]
    set stripe [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set index [lindex $pairs $chain 1]
    if {[llength $stripe] == 0} {
      error "scan stitch: chain $index on $clock gets no flops"
    }

    set half [expr {[llength $stripe] / 2}]
    set west [scan_gate_order [lrange $stripe 0 [expr {$half - 1}]] -increasing]
    set east [scan_gate_order [lrange $stripe $half end] -decreasing]
    set order [lmap flop [concat $west $east] { lindex $flop 2 }]

    # The last flop drives the port, so it must neither be a synchronizer's first stage nor drive a port already
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      set inst [lindex $order $last]
      set output [[$inst findITerm QN] getNet]
      if {![string match $first_stage [$inst getName]] && ($output eq "NULL" || [llength [$output getBTerms]] == 0)} break
    }
    if {$last < 0} {
      error "scan stitch: chain $index has no flop that may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set in_bterm  [$block findBTerm ${in_port}\[$index\]]
    set out_bterm [$block findBTerm ${out_port}\[$index\]]

    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${in_port}\[$index\]]
      $in_bterm connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $net
      }
    }

    # The port was tied low until now: drop the tie cell and join the chain
    set old [$out_bterm getNet]
    if {$old ne "NULL"} {
      $out_bterm disconnect
      if {[llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if {[$iterm isOutputSignal] && [llength [$tie getITerms]] <= 4} {
            odb::dbInst_destroy $tie
          }
        }
        if {[llength [$old getITerms]] == 0} {
          odb::dbNet_destroy $old
        }
      }
    }
    $out_bterm connect $net
    puts "scan stitch: chain $index holds [llength $order] flops"
  }
  return $chain_count
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# The loads of a net that a chain may continue to: scan inputs and out_port bits, each with
# the parity of the inverters on the way. Timing repair may put buffers and inverter
# pairs between two flops of a chain, and these are followed.
proc scan_chain_next {net out_port} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[string match "${out_port}\\\[*" [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
        }
      }
    }
  }
  return $found
}

# Follows every chain from its in_port bit through the database and writes one header
# line per chain (port index, clock, length) and the flops from scan input to output. A
# flop whose scan input sees an odd number of inverters after the previous flop is
# marked inverted, and so is the out_port bit. Fails on a chain that forks, stops short
# of its out_port bit or exceeds max_length. With indexes, only those chains are followed,
# since other bits may feed a partition's own chains.
proc write_scan_chains {file in_port out_port max_length {indexes {}}} {
  set block [ord::get_db_block]

  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${in_port}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} continue
    if {[llength $indexes] > 0 && $index ni $indexes} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "scan chains: $in_port\[$index\] is not connected"
    }

    set flops {}
    set clock ""
    while {1} {
      set next [scan_chain_next $net $out_port]
      if {[llength $next] != 1} {
        set names [lmap item $next { expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]} }]
        error "scan chains: chain $index continues to [llength $next] loads after [llength $flops] flops: $names"
      }
      lassign [lindex $next 0] kind item parity
      set mark [expr {$parity ? " inverted" : ""}]
      if {$kind eq "port"} {
        if {$item ne "${out_port}\[$index\]"} {
          error "scan chains: chain $index ends on $item"
        }
        break
      }
      set root [scan_clock_root [$item findITerm CLK]]
      if {$clock eq ""} {
        set clock $root
      } elseif {$root ne $clock} {
        error "scan chains: chain $index mixes $clock and $root at [$item getName]"
      }
      lappend flops "[$item getName]$mark"
      set net [[$item findITerm QN] getNet]
      if {[llength $flops] > $max_length} {
        error "scan chains: chain $index exceeds $max_length flops"
      }
    }
    if {[llength $flops] == 0} continue
    lappend chains [list $index $clock $flops $mark]
  }

  set channel [open $file w]
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain index clock flops mark
    puts $channel "chain $index $clock [llength $flops]$mark"
    foreach flop $flops {
      puts $channel "  $flop"
    }
  }
  close $channel
  puts "scan chains: [llength $chains] chains written to $file"
  return [llength $chains]
}
