# ----------------------------------------------------------------------------
# swap_flops.tcl
# Replaces plain flops by their scan twins
# ----------------------------------------------------------------------------

# Each flop whose master matches rule (a regexp and its substitution) becomes the named
# twin in place, under its own name, with the scan enable on SE and SI left for stitching.
proc swap_scan_flops {rule enable_port} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  lassign $rule pattern twin_name

  set enable_bterm [$block findBTerm $enable_port]
  if {$enable_bterm eq "NULL"} {
    error "scan swap: no port $enable_port"
  }
  set enable_net [$enable_bterm getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    $enable_bterm connect $enable_net
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  set swapped 0
  foreach inst $flops {
    set name   [$inst getName]
    set twin   [regsub $pattern [[$inst getMaster] getName] $twin_name]
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "scan swap: $name has no scan twin $twin"
    }

    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }

    set scan_inst [odb::dbInst_create $block $master "${name}_scan_swap"]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $nets {
      set iterm [$scan_inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan swap: $twin lacks pin $pin"
      }
      $iterm connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan swap: $swapped flops replaced by scan flops"

  # A storage cell left without a scan input would break its chain's clock group
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm SI] ne "NULL"} continue
    if {[$master findMTerm Q] ne "NULL" || [$master findMTerm QN] ne "NULL"} {
      dict incr left [$master getName]
    }
  }
  if {[dict size $left] > 0} {
    error "scan swap: flops without a scan twin remain: $left"
  }
  return $swapped
}
