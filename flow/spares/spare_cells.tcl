# ----------------------------------------------------------------------------
# spare_cells.tcl
# Spare cell groups on a grid over the placement rows
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------

# Kind, master, count per group, and role: inputs tied low or high, or the tie itself
set spare_mix {
  flop   DFFHQNx1_ASAP7_75t_R  2  low
  inv    INVx1_ASAP7_75t_R     2  low
  inv3   INVx3_ASAP7_75t_R     1  low
  buf    BUFx2_ASAP7_75t_R     1  low
  buf4   BUFx4_ASAP7_75t_R     1  low
  nand2  NAND2x1_ASAP7_75t_R   2  high
  nor2   NOR2x1_ASAP7_75t_R    2  low
  aoi21  AOI21x1_ASAP7_75t_R   1  high
  oai21  OAI21x1_ASAP7_75t_R   1  low
  aoi22  AOI22x1_ASAP7_75t_R   1  high
  oai22  OAI22x1_ASAP7_75t_R   1  low
  xor2   XOR2x1_ASAP7_75t_R    1  high
  xnor2  XNOR2x1_ASAP7_75t_R   1  high
  tielo  TIELOx1_ASAP7_75t_R   1  tie_low
  tiehi  TIEHIx1_ASAP7_75t_R   1  tie_high
}

# ----------------------------------------------------------------------------
# Grid and groups
# ----------------------------------------------------------------------------

# Box of the placement rows, in DBU
proc spare_rows_box {block} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  list $x0 $y0 $x1 $y1
}

# Macro and partition boxes grown by a keep-out, in DBU
proc spare_blockages {block keepout} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
  return $boxes
}

proc spare_blocked {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# Fewest tiles whose centre lies within reach of each tile corner, Manhattan, so that
# every cell of the box is that near a tile centre. Ties go to fewer rows.
proc spare_tiling {width height reach} {
  set best {}
  for {set rows 1} {$rows <= 64} {incr rows} {
    set slack [expr {$reach - $height / (2.0 * $rows)}]
    if {$slack <= 0} continue
    set columns [expr {int(ceil($width / (2.0 * $slack)))}]
    if {$best eq {} || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
      set best [list $rows $columns]
    }
  }
  return $best
}

# Group centres, row by row: a centre that falls in a keep-out moves to the nearest
# free point just beyond that keep-out's edge
proc spare_grid {box rows columns boxes step} {
  lassign $box x0 y0 x1 y1
  set dx [expr {double($x1 - $x0) / $columns}]
  set dy [expr {double($y1 - $y0) / $rows}]
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + ($column + 0.5) * $dx)}]
      set y [expr {round($y0 + ($row + 0.5) * $dy)}]
      if {[spare_blocked $x $y $boxes]} {
        set best {}
        foreach blockage $boxes {
          lassign $blockage bx0 by0 bx1 by1
          if {!($x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1)} continue
          foreach candidate [list [list [expr {$bx0 - $step}] $y] [list [expr {$bx1 + $step}] $y] \
                                  [list $x [expr {$by0 - $step}]] [list $x [expr {$by1 + $step}]]] {
            lassign $candidate cx cy
            if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} continue
            if {[spare_blocked $cx $cy $boxes]} continue
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq {} || $distance < [lindex $best 2]} {
              set best [list $cx $cy $distance]
            }
          }
        }
        if {$best eq {}} {
          error "spare cells: no free place near group $row $column"
        }
        lassign $best x y
      }
      lappend centres [list $row $column $x $y]
    }
  }
  return $centres
}

# One group: the mix around a centre, in rows of the given width. A kind's role names the
# tie net that its inputs take (low, high) or that it drives (tie_low, tie_high), and
# flops take the clock net. Returns the group's instances.
proc spare_group {block prefix x y mix clock_net row_height row_width} {
  set db [ord::get_db]
  set tie_low  [odb::dbNet_create $block ${prefix}_tie_low]
  set tie_high [odb::dbNet_create $block ${prefix}_tie_high]
  set insts {}

  set cursor_x 0
  set cursor_y 0
  foreach {kind master_name count role} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      if {$cursor_x + [$master getWidth] > $row_width} {
        set cursor_x 0
        incr cursor_y $row_height
      }
      $inst setLocation [expr {$x - $row_width / 2 + $cursor_x}] [expr {$y + $cursor_y}]
      $inst setPlacementStatus PLACED
      incr cursor_x [$master getWidth]
      lappend insts $inst

      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set iterm [$inst findITerm [$mterm getName]]
        set io [$mterm getIoType]
        if {$io eq "OUTPUT" && $role in {tie_low tie_high}} {
          $iterm connect [expr {$role eq "tie_low" ? $tie_low : $tie_high}]
        } elseif {$io eq "INPUT" && [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$io eq "INPUT"} {
          $iterm connect [expr {$role eq "high" ? $tie_high : $tie_low}]
        }
      }
    }
  }
  return $insts
}

# Largest Manhattan distance from a standard cell's centre to its nearest group centre,
# in DBU, with the cell that has it
proc spare_reach_check {block centres} {
  set worst 0
  set worst_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest 1e12
    foreach centre $centres {
      lassign $centre row column x y
      set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  list $worst $worst_cell
}

# Groups of the level's spare mix on a grid over the rows, with the share and
# reach checked. Reads the spare_* settings of the level.
proc insert_spare_cells {clock_port tap_cell} {
  global spare_reach spare_reach_share spare_share spare_keepout spare_group_width spare_mix
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

  # Grid
  set rows_box [spare_rows_box $block]
  lassign $rows_box x0 y0 x1 y1
  set aim [expr {$spare_reach * $spare_reach_share * $dbu}]
  lassign [spare_tiling [expr {$x1 - $x0}] [expr {$y1 - $y0}] $aim] rows columns
  set keepout [expr {round($spare_keepout * $dbu)}]
  set centres [spare_grid $rows_box $rows $columns [spare_blockages $block $keepout] $keepout]
  puts [format "spare cells: rows %.1f x %.1f um, %d rows by %d columns of groups" \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $rows $columns]

  # Groups
  set clock_net  [[$block findBTerm $clock_port] getNet]
  set row_height [[[ord::get_db] findMaster $tap_cell] getHeight]
  set row_width  [expr {round($spare_group_width * $dbu)}]
  set spares {}
  foreach centre $centres {
    lassign $centre row column x y
    lappend spares {*}[spare_group $block spare_${row}_$column $x $y $spare_mix $clock_net $row_height $row_width]
  }

  # Gates and ties stay as they are through every repair. Flops stay free until the
  # tree is built, since the tree builder stops on a fixed sink.
  foreach inst $spares {
    if {[[$inst getMaster] isSequential]} continue
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach centre $centres {
    lassign $centre row column
    set_dont_touch [get_nets [list spare_${row}_${column}_tie_low spare_${row}_${column}_tie_high]]
  }

  # Share and reach
  set functional 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    incr functional
  }
  set share [expr {100.0 * [llength $spares] / $functional}]
  puts [format "spare cells: %d in %d groups, %.2f%% of %d functional cells" \
    [llength $spares] [llength $centres] $share $functional]
  if {$share < [lindex $spare_share 0] || $share > [lindex $spare_share 1]} {
    error [format "spare cells: %.2f%% lies outside %s%%" $share $spare_share]
  }

  lassign [spare_reach_check $block $centres] worst worst_cell
  puts [format "spare cells: farthest cell %s, %.1f um from a group" $worst_cell [expr {$worst / double($dbu)}]]
  if {$worst > $aim} {
    error "spare cells: $worst_cell lies beyond the grid's aim"
  }
}
