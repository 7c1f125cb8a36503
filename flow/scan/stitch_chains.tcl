# ----------------------------------------------------------------------------
# stitch_chains.tcl
# Scan chains by placement, one per port pair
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

# Flops of master pattern are cut into as many stripes as the in_port bus has bits, each
# stripe walked up its west half and down its east half, so chains start and end at the
# south edge. Chain i runs from in_port[i] to out_port[i].
proc stitch_scan_chains {pattern in_port out_port max_length first_stage} {
  set block [ord::get_db_block]

  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${in_port}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend ports $index
    }
  }
  set chain_count [llength $ports]
  if {$chain_count == 0} {
    error "scan stitch: no $in_port ports"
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
    lappend flops [list $x $y $inst]
  }
  if {[dict size $roots] != 1 || [lindex [dict keys $roots] 0] eq ""} {
    error "scan stitch: flops are clocked from [dict keys $roots], one clock port is needed"
  }
  set flop_count [llength $flops]
  if {$flop_count > $chain_count * $max_length} {
    error "scan stitch: $flop_count flops exceed $chain_count chains of $max_length"
  }

  # Port pairs in order along the edge
  set pairs {}
  foreach index $ports {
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

    set half [expr {[llength $stripe] / 2}]
    set west [lsort -real -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 1 [lrange $stripe $half end]]
    set order [lmap flop [concat $west $east] { lindex $flop 2 }]

    # The last flop drives the port, so it must neither be a synchronizer's first stage nor drive a port already
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      set inst [lindex $order $last]
      set output [[$inst findITerm QN] getNet]
      if {![string match $first_stage [$inst getName]] && ($output eq "NULL" || [llength [$output getBTerms]] == 0)} break
    }
    if {$last < 0} {
      error "scan stitch: chain $chain has no flop that may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set index [lindex $pairs $chain 1]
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
