# ----------------------------------------------------------------------------
# input_budget_check.tcl
# Earliest partition input changes against their hold budgets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] input_budgets.tcl]

set options [dict create --constraints "" --report "" --stage "" --out ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts "usage: tclsh input_budget_check.tcl --constraints SDC --report FILE --stage TEXT \[--out FILE\]"
    exit 2
  }
  dict set options $name $value
}
foreach name {--constraints --report --stage} {
  if {[dict get $options $name] eq ""} {
    puts "input budget  FAIL  ($name is not given)"
    exit 1
  }
}
set sdc    [dict get $options --constraints]
set report [dict get $options --report]
set stage  [dict get $options --stage]

set lines  {}
set failed 0
proc fail {message} {
  global lines failed
  lappend lines "input budget  $message  FAIL"
  set failed 1
}

proc finish {} {
  global lines failed stage options
  set verdict [expr {$failed ? "FAIL" : "PASS"}]
  lappend lines "input budget  $verdict  ($stage)"
  puts [join $lines \n]
  set out [dict get $options --out]
  if {$out ne ""} {
    set handle [open $out w]
    puts $handle [join $lines \n]
    close $handle
  }
  exit $failed
}

# ----------------------------------------------------------------------------
# Report of the earliest changes
# ----------------------------------------------------------------------------

if {[catch {open $report} handle]} {
  fail "$report cannot be read"
  finish
}
set text [read $handle]
close $handle

set mode    ""
set means   {}
set groups  {}
set figures {}
set held    {}
set number  0
foreach line [split $text \n] {
  incr number
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string index $line 0] eq "#"} {
    regexp {, mode (\w+), corner (\w+),} $line -> mode corner
    continue
  }
  set fields [regexp -inline -all {\S+} $line]
  switch -- [lindex $fields 0] {
    mean {
      if {[regexp {^mean (\S+) +([-0-9.]+) ps +\((\d+) registers\)$} $line -> instance value count]} {
        dict set means $instance $value
        continue
      }
    }
    group {
      if {[regexp {^group (\S+) +(\d+) pins +earliest +([-0-9.]+) ps +at (\S+) ([rf]) +\((\d+) held, (\d+) untimed\)$} \
             $line -> group count earliest pin edge held_count untimed]} {
        dict set groups $group [list $count $earliest $untimed]
        continue
      }
      if {[regexp {^group (\S+) +no timed pin, (\d+) held, (\d+) untimed$} $line -> group held_count untimed]} {
        dict set groups $group [list 0 "" $untimed]
        continue
      }
    }
    pin {
      if {[llength $fields] == 5 && [lindex $fields 3] in {r f} && [string is double -strict [lindex $fields 4]]} {
        lassign $fields - group pin edge after
        dict lappend figures $group [list $pin $edge $after]
        continue
      }
    }
    held - untimed {
      if {[llength $fields] == 3} {
        lassign $fields kind group pin
        if {$kind eq "held"} {
          dict lappend held $group $pin
        } else {
          fail "$pin of group $group has no arrival"
        }
        continue
      }
    }
  }
  fail "$report line $number cannot be parsed: $line"
}

if {$mode eq ""} {
  fail "$report names no mode and corner"
  finish
}
set stage "$stage, mode $mode, corner $corner"
if {[dict size $means] == 0} {
  fail "$report gives no partition's mean register arrival"
}
if {[dict size $groups] == 0} {
  fail "$report holds no group"
}

# ----------------------------------------------------------------------------
# Budgets of the partition's constraints
# ----------------------------------------------------------------------------

if {[catch {partition_input_budgets $sdc $mode} budgets]} {
  fail $budgets
  finish
}

# ----------------------------------------------------------------------------
# Each group against its budgets
# ----------------------------------------------------------------------------

set covered {}
dict for {group pins} $held {
  if {![dict exists $groups $group]} {
    fail "held pins name group $group, which has no group line"
  }
  foreach pin $pins {
    dict set covered [input_budget_index $budgets [join [lrange [split $pin /] 1 end] /]] 1
  }
}
dict for {group pins} $figures {
  if {![dict exists $groups $group]} {
    fail "pins name group $group, which has no group line"
  }
}

dict for {group summary} $groups {
  lassign $summary count earliest untimed
  if {![dict exists $figures $group]} {
    fail [format "%-10s has no timed pin, so no figure" $group]
    continue
  }
  set pins [dict get $figures $group]
  if {[llength $pins] != $count} {
    fail [format "%-10s counts %d pins, but %d are listed" $group $count [llength $pins]]
  }
  if {$untimed > 0} {
    fail [format "%-10s has %d untimed pins" $group $untimed]
  }

  set worst ""
  set first ""
  foreach entry $pins {
    lassign $entry pin edge after
    set instance [lindex [split $pin /] 0]
    set port [join [lrange [split $pin /] 1 end] /]
    if {![dict exists $means $instance]} {
      fail "$pin lies in $instance, which has no mean register arrival"
      continue
    }
    set index [input_budget_index $budgets $port]
    if {$index < 0} {
      fail "$pin has no minimum input delay in $sdc"
      continue
    }
    dict set covered $index 1
    set budget [lindex $budgets $index 1]
    set margin [expr {$after - $budget}]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin $budget $pin $edge]
    }
    if {$first eq "" || $after < $first} {
      set first $after
    }
  }
  if {$worst eq ""} continue
  if {abs($first - $earliest) > 0.05} {
    fail [format "%-10s gives %.1f ps as its earliest change, but its pins give %.3f" $group $earliest $first]
  }

  lassign $worst margin budget pin edge
  set verdict [expr {$margin < 0 ? "FAIL" : "PASS"}]
  if {$margin < 0} { set failed 1 }
  lappend lines [format "input budget  %-10s %5d pins  earliest %6.1f ps  budget %4s ps  margin %+6.1f ps  at %s %s  %s" \
    $group [llength $pins] $first [format %g $budget] $margin $pin $edge $verdict]
}

# Every minimum input delay of the constraints must be read back on some pin
set index 0
foreach entry $budgets {
  lassign $entry patterns budget
  if {![dict exists $covered $index]} {
    fail "the budget of [format %g $budget] ps on $patterns has no pin in $report"
  }
  incr index
}

finish
