# ----------------------------------------------------------------------------
# spare_eco.tcl
# Metal-only change of the routed top from spares
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set base        $::env(ECO_BASE)
set base_sums   $::env(ECO_BASE_SUMS)
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Registers that carry the signals of the change, by instance name
set queue_entry_pattern   {^u_op_queue\.data_q\[(\d+)\]\[(\d+)\]}
set queue_pointer_pattern {^u_op_queue\.read_ptr_q\[(\d+)\]}
set restart_pattern       {^u_sequencer\.cur_restart_q\M}
set field_pattern         {^u_sequencer\.cur_field_q\[(\d+)\]}
set reset_pattern         {^u_core_reset_sync\.sync_q\M}

# Operation fields: the current field register holds bits 35 and up
set field_clear     41
set field_sf        {43 44}
set field_base      35
set scan_input_pin  SI

# Connections to nets with less setup slack than this weigh more in the choice of a spare (ps)
set spare_slack_margin 150
set spare_slack_weight 4

# Random patterns for the functional queries
set pattern_bits 4096

# The change is routed on M2 to M7, so V1 to V6 are the only cut layers it may rewire. The
# list can be narrowed from the environment to see the layer check fail.
set eco_layers  {M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
set held_layers {M1 V7 M8 V8 M9}
if {[info exists ::env(ECO_LAYERS)]} {
  set eco_layers $::env(ECO_LAYERS)
}

# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------

# The sums are recorded for the released build folder. Each names a file of the base, and the
# DEF among them is written again from the opened database, so that both must match.
proc recorded_sums {file base} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set sums {}
  foreach line $lines {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    if {![regexp {^([0-9a-f]{32}) [ *](\S+)$} $line -> sum path]} {
      error "spare eco: $file: unreadable line \"$line\""
    }
    dict set sums [regsub {^.*?vector_engine/} $path "$base/"] $sum
  }
  return $sums
}

proc file_sum {path} {
  lindex [exec md5sum $path] 0
}

set sums [recorded_sums $base_sums $base]
if {![dict exists $sums $base/final/vector_engine.def]} {
  error "spare eco: $base_sums records no sum of the released DEF"
}
dict for {path sum} $sums {
  if {![file exists $path] || [file_sum $path] ne $sum} {
    error "spare eco: $path does not match its sum $sum in $base_sums"
  }
}
set base_sum [dict get $sums $base/final/vector_engine.def]

open_corners $base/12_fill.odb 1
read_spef $base/final/vector_engine.spef
constrain_built_tree

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build/reports

# The opened database must write the very DEF whose sum was recorded
write_def $build/base.def
set opened_sum [file_sum $build/base.def]
file delete $build/base.def
if {$opened_sum ne $base_sum} {
  error "spare eco: $base/12_fill.odb does not match its sum: it writes a DEF of sum $opened_sum, recorded $base_sum"
}
puts "spare eco: base DEF sum $opened_sum as recorded"

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc signal_mterms {master direction} {
  set found {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq $direction} { lappend found $mterm }
  }
  return $found
}

# Registers whose plain name matches, as a dict of the captured index (or the name) to instance
proc registers {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [plain_name $inst]
    set match [regexp -inline $pattern $name]
    if {[llength $match] == 0} continue
    set key [expr {[llength $match] > 1 ? [join [lrange $match 1 end] ,] : $name}]
    dict set found $key $inst
  }
  if {[dict size $found] == 0} {
    error "spare eco: no register matches $pattern"
  }
  return $found
}

proc only_register {pattern} {
  set found [registers $pattern]
  if {[dict size $found] != 1} {
    error "spare eco: [dict size $found] registers match $pattern"
  }
  lindex $found 1
}

# Output net of a register and whether it carries the stored value inverted
proc register_output {inst} {
  set master [$inst getMaster]
  foreach mterm [signal_mterms $master OUTPUT] {
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net eq "NULL"} continue
    set function [get_property [lindex [get_lib_pins */[$master getName]/[$mterm getName]] 0] function]
    return [list $net [expr {$function eq "IQN"}]]
  }
  error "spare eco: [plain_name $inst] drives no net"
}

# ----------------------------------------------------------------------------
# Functional evaluation
# ----------------------------------------------------------------------------

# Each net gets a word of random patterns, one bit a pattern. A gate's output is evaluated
# from its Liberty function once all its inputs are known, so every net reached is an
# exact function of the seeded registers.
set word_mask [expr {(1 << $pattern_bits) - 1}]
expr {srand(1)}

proc random_word {} {
  global pattern_bits word_mask
  set word 0
  for {set bit 0} {$bit < $pattern_bits} {incr bit 30} {
    set word [expr {($word << 30) | int(rand() * (1 << 30))}]
  }
  expr {$word & $word_mask}
}

proc output_function {master pin} {
  global function_cache
  set key [$master getName]/$pin
  if {![info exists function_cache($key)]} {
    set lib_pins [get_lib_pins -quiet */[$master getName]/$pin]
    set text [expr {[llength $lib_pins] > 0 ? [get_property [lindex $lib_pins 0] function] : ""}]
    regsub -all {[A-Za-z_]\w*} $text {$input(&)} text
    set function_cache($key) [string map {! ~ * & + |} $text]
  }
  return $function_cache($key)
}

# Evaluates the gates that the known nets (array values, by net name) reach within the given
# number of levels
proc propagate {values_name levels} {
  upvar $values_name values
  global block word_mask
  set frontier [array names values]
  for {set level 0} {$level < $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach name $frontier {
      foreach load [[$block findNet $name] getITerms] {
        if {![$load isInputSignal]} continue
        set inst   [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        array unset input
        set ready 1
        foreach mterm [signal_mterms $master INPUT] {
          set net [[$inst findITerm [$mterm getName]] getNet]
          if {$net eq "NULL" || ![info exists values([$net getName])]} { set ready 0; break }
          set input([$mterm getName]) $values([$net getName])
        }
        if {!$ready} continue
        foreach mterm [signal_mterms $master OUTPUT] {
          set net [[$inst findITerm [$mterm getName]] getNet]
          if {$net eq "NULL" || [info exists values([$net getName])]} continue
          set function [output_function $master [$mterm getName]]
          if {$function eq ""} continue
          set values([$net getName]) [expr "($function) & $word_mask"]
          lappend next [$net getName]
        }
      }
    }
    set frontier $next
  }
}

# Nets whose patterns equal a function or its complement, as a list of {net inverted}
proc nets_of_function {values_name function} {
  upvar $values_name values
  global block word_mask
  set found {}
  set complement [expr {$function ^ $word_mask}]
  foreach name [array names values] {
    if {$values($name) == $function} {
      lappend found [list [$block findNet $name] 0]
    } elseif {$values($name) == $complement} {
      lappend found [list [$block findNet $name] 1]
    }
  }
  return $found
}

proc require_nets {label found} {
  if {[llength $found] == 0} {
    error "spare eco: no net carries $label"
  }
  puts "spare eco: $label on [join [lmap entry $found { format "%s%s" [expr {[lindex $entry 1] ? "!" : ""}] [[lindex $entry 0] getName] }] {, }]"
  return $found
}

# ----------------------------------------------------------------------------
# Signals of the change
# ----------------------------------------------------------------------------

# Seeded registers: value of the stored bit, and its output net carries it or its complement
proc seed_register {values_name inst} {
  upvar $values_name values
  global word_mask
  lassign [register_output $inst] net inverted
  set stored [random_word]
  set values([$net getName]) [expr {$inverted ? $stored ^ $word_mask : $stored}]
  return $stored
}

array set values {}

set entries {}
dict for {key inst} [registers $queue_entry_pattern] {
  lassign [split $key ,] entry bit
  if {$bit in [list 0 1 2 3 4 5 $field_clear {*}$field_sf]} {
    dict set entries $entry $bit $inst
    dict set stored_entry $entry $bit [seed_register values $inst]
  }
}
set entry_count [dict size $entries]
if {$entry_count != 4} {
  error "spare eco: the operation queue has $entry_count entries, the head multiplexer is built for 4"
}

set pointer {}
dict for {bit inst} [registers $queue_pointer_pattern] {
  dict set pointer $bit [seed_register values $inst]
}

set restart_register [only_register $restart_pattern]
set restart_value    [seed_register values $restart_register]
set field_registers  [registers $field_pattern]
foreach bit $field_sf {
  set inst [dict get $field_registers [expr {$bit - $field_base}]]
  dict set field_inst $bit $inst
  dict set field_value $bit [seed_register values $inst]
}
set reset_register [only_register $reset_pattern]
set reset_stored   [seed_register values $reset_register]
propagate values 12

# Entry selection by the read pointer, and the head of the queue
foreach entry [dict keys $entries] {
  set selected $word_mask
  dict for {bit word} $pointer {
    set selected [expr {$selected & ((($entry >> $bit) & 1) ? $word : $word ^ $word_mask)}]
  }
  dict set entry_selected $entry $selected
}
proc head_bit {bit} {
  global entries entry_selected stored_entry
  set word 0
  foreach entry [dict keys $entries] {
    set word [expr {$word | ([dict get $entry_selected $entry] & [dict get $stored_entry $entry $bit])}]
  }
  return $word
}

set high_zero [expr {([head_bit 4] | [head_bit 5]) ^ $word_mask}]

foreach bit {0 1 3} {
  dict set opcode_nets $bit [require_nets "head opcode bit $bit" [nets_of_function values [head_bit $bit]]]
}
set high_zero_nets [require_nets "head opcode bits 5:4 are zero" [nets_of_function values $high_zero]]
set clear_nets     [require_nets "head clear" [nets_of_function values [head_bit $field_clear]]]
set sf0_nets       [require_nets "head sf bit 0" [nets_of_function values [head_bit [lindex $field_sf 0]]]]
set restart_nets   [require_nets "cur_restart_q" [nets_of_function values $restart_value]]
set reset_nets     [require_nets "core reset" [nets_of_function values [expr {$reset_stored ^ $word_mask}]]]
foreach bit $field_sf {
  dict set cur_sf_nets $bit [require_nets "current sf bit [expr {$bit - [lindex $field_sf 0]}]" \
    [nets_of_function values [dict get $field_value $bit]]]
}
foreach entry [dict keys $entries] {
  dict set unselected_nets $entry [require_nets "entry $entry not selected" \
    [nets_of_function values [expr {[dict get $entry_selected $entry] ^ $word_mask}]]]
}

# The head's sf bit 1 has no net of its own in the released netlist and is taken from the
# entries through a multiplexer of spares
set sf1_nets [nets_of_function values [head_bit [lindex $field_sf 1]]]

# The decode reads opcode bits 5 and 4 only through one net, whose loads move to the new net.
# Any other path from those bits would leave the rejected operation half decoded.
if {[llength $high_zero_nets] != 1 || [lindex $high_zero_nets 0 1]} {
  error "spare eco: the decode does not read opcode bits 5:4 through one net of their NOR"
}
set decode_net [lindex $high_zero_nets 0 0]

# Registers reached from some nets other than through one net, the scan path left out
proc reached_registers {start_nets stop_net levels} {
  global block scan_input_pin
  set seen {}
  set frontier $start_nets
  set reached {}
  for {set level 0} {$level < $levels && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq $stop_net || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] eq $scan_input_pin} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          dict set reached [plain_name $inst] 1
          continue
        }
        foreach mterm [signal_mterms [$inst getMaster] OUTPUT] {
          set output [[$inst findITerm [$mterm getName]] getNet]
          if {$output ne "NULL"} { lappend next $output }
        }
      }
    }
    set frontier $next
  }
  dict keys $reached
}
set high_bits {}
dict for {entry bits} $entries {
  foreach bit {4 5} { lappend high_bits [lindex [register_output [dict get $bits $bit]] 0] }
}
foreach name [reached_registers $high_bits $decode_net 20] {
  if {![regexp $queue_entry_pattern $name]} {
    error "spare eco: opcode bits 5:4 reach $name other than through [$decode_net getName]"
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare has every signal input on a tie cell's net, apart from a flop's clock, and no
# output net. Its group is the pair of tie cells that it hangs on.
proc tie_driver {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} { return $inst }
  return ""
}

# A group is named by its tie-low cell, the one nearest to the spare's tie
proc tie_group {tie_name} {
  global block tie_lows
  set tie [$block findInst $tie_name]
  if {[string match TIELO* [[$tie getMaster] getName]]} { return $tie_name }
  if {![info exists tie_lows]} {
    set tie_lows {}
    foreach inst [$block getInsts] {
      if {[string match TIELO* [[$inst getMaster] getName]]} { lappend tie_lows $inst }
    }
  }
  lassign [centre $tie] x y
  set best ""
  foreach inst $tie_lows {
    lassign [centre $inst] lx ly
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list [plain_name $inst] $distance] }
  }
  lindex $best 0
}

set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TIE* [$master getName]]} continue
  set inputs [signal_mterms $master INPUT]
  if {[llength $inputs] == 0} continue
  set ties {}
  set spare 1
  foreach mterm $inputs {
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net eq "NULL"} { set spare 0; break }
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} continue
    set tie [tie_driver $net]
    if {$tie eq ""} { set spare 0; break }
    lappend ties [plain_name $tie]
  }
  foreach mterm [signal_mterms $master OUTPUT] {
    if {[[$inst findITerm [$mterm getName]] getNet] ne "NULL"} { set spare 0 }
  }
  if {!$spare || [llength $ties] == 0} continue
  dict set spares [plain_name $inst] [dict create inst $inst master [$master getName] \
    group [tie_group [lindex $ties 0]] location [centre $inst] used 0]
}
puts "spare eco: [dict size $spares] free spares"

# Setup slack through a pin at the slow corner, in ps
proc pin_slack {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return 1e6 }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { return 1e6 }
  return $slack
}

proc slack_weight {slack} {
  global spare_slack_margin spare_slack_weight
  if {$slack >= $spare_slack_margin} { return 1.0 }
  expr {1.0 + $spare_slack_weight * ($spare_slack_margin - $slack) / double($spare_slack_margin)}
}

# Anchors are points that the spare joins: {x y weight}
proc net_driver_anchor {net} {
  set driver [net_driver $net]
  list {*}[centre [$driver getInst]] [slack_weight [pin_slack $driver]]
}

proc take_spare {master_pattern anchors purpose} {
  global spares
  set best ""
  set best_cost 0
  dict for {name spare} $spares {
    if {[dict get $spare used] || ![string match $master_pattern [dict get $spare master]]} continue
    lassign [dict get $spare location] x y
    set cost 0.0
    foreach anchor $anchors {
      lassign $anchor ax ay weight
      set cost [expr {$cost + $weight * (abs($x - $ax) + abs($y - $ay))}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "spare eco: no free $master_pattern for $purpose"
  }
  dict set spares $best used 1
  dict set spares $best purpose $purpose
  return [dict get $spares $best inst]
}

proc spare_anchor {inst} {
  list {*}[centre $inst] 1.0
}

# Of several nets that carry one signal, the one whose driver lies nearest to a spare
proc nearest_net {candidates inst} {
  lassign [centre $inst] x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net inverted
    lassign [centre [[net_driver $net] getInst]] dx dy
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $candidate $distance]
    }
  }
  lindex $best 0
}

# The nearest net of the wanted polarity, or the nearest of any where none has it
proc signal_of {candidates inverted inst} {
  set wanted {}
  foreach candidate $candidates {
    if {[lindex $candidate 1] == $inverted} { lappend wanted $candidate }
  }
  nearest_net [expr {[llength $wanted] > 0 ? $wanted : $candidates}] $inst
}

proc nearest_anchor {candidates} {
  lassign [lindex $candidates 0] net
  net_driver_anchor $net
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set cut_ties    {}
set pin_records {}
set cell_records {}
set touched     {}

proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "spare eco: net $name exists" }
  $net setSigType SIGNAL
  touch $net
  return $net
}

proc join_pin {inst pin net} {
  global cut_ties pin_records
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    if {[tie_driver $old] eq ""} {
      error "spare eco: [plain_name $inst]/$pin is on [$old getName], not on a tie"
    }
    dict set cut_ties [$old getName] 1
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend pin_records [list [plain_name $inst] $pin [$net getName]]
}

proc use_spare {inst function} {
  global cell_records
  lappend cell_records [list [plain_name $inst] [[$inst getMaster] getName] $function]
}

# A signal as {net inverted}; an inverter from the spares gives the other polarity
proc with_polarity {signal inverted anchor_inst purpose} {
  lassign $signal net signal_inverted
  if {$signal_inverted == $inverted} { return $net }
  set inverter [take_spare INVx1_* [list [net_driver_anchor $net] [spare_anchor $anchor_inst]] $purpose]
  set output [new_net dspsf_[string map {" " _} $purpose]]
  join_pin $inverter A $net
  join_pin $inverter Y $output
  use_spare $inverter "inverter, $purpose"
  return $output
}

# ----------------------------------------------------------------------------
# The change
# ----------------------------------------------------------------------------

# A continuation is rejected when the head opcode has bit 3 set and bits 1:0 clear, clear is
# low, and the stream is closed or its sf differs from the head's. Opcodes of that form other
# than DESPREAD are illegal already. The decode then reads opcode bits 5:4 as nonzero, which
# makes the operation illegal:
#   decode = !OAI21(!op3, NAND2(NOR2(op1, op0), NOR2(clear, matched)), high_zero)
# The decode's own DESPREAD term lies behind the moved net, so the reject is built from the
# head's opcode bits. The stream registers are spare flops with only QN: QN(open) is
# !open_valid_q, and each sf flop's QN follows the current sf register's inverted net while
# cur_restart_q is 1.

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set decode_loads {}
set decode_anchors {}
foreach iterm [$decode_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend decode_loads $iterm
    lappend decode_anchors [list {*}[centre [$iterm getInst]] [slack_weight [pin_slack $iterm]]]
  }
}

# Decode side
set decode_driver [take_spare INVx3_* $decode_anchors "decode of opcode bits 5:4"]
set op3_signal [signal_of [dict get $opcode_nets 3] 1 $decode_driver]
set decode_gate [take_spare OAI21x1_* [list [spare_anchor $decode_driver] [net_driver_anchor $decode_net] \
  [net_driver_anchor [lindex $op3_signal 0]]] "decode of opcode bits 5:4, inverted"]
set reject_gate [take_spare NAND2x1_* [list [spare_anchor $decode_gate]] "not rejected unless opcode bit 3"]
set op1_signal [signal_of [dict get $opcode_nets 1] 0 $reject_gate]
set op0_signal [signal_of [dict get $opcode_nets 0] 0 $reject_gate]
set low_gate [take_spare NOR2x1_* [list [spare_anchor $reject_gate] [net_driver_anchor [lindex $op1_signal 0]] \
  [net_driver_anchor [lindex $op0_signal 0]]] "opcode bits 1:0 clear"]
set clear_signal [signal_of $clear_nets 0 $reject_gate]
set taken_gate [take_spare NOR2x1_* [list [net_driver_anchor [lindex $clear_signal 0]] [spare_anchor $reject_gate]] \
  "continuation mismatched"]
set matched_gate [take_spare NOR2x1_* [list [spare_anchor $taken_gate]] "stream open and sf matched"]
set differ_gate [take_spare NAND2x1_* [list [spare_anchor $matched_gate]] "sf differs"]

set sf0_signal [nearest_net $sf0_nets $differ_gate]
set sf0_compare_master [expr {[lindex $sf0_signal 1] ? "XNOR2x1_*" : "XOR2x1_*"}]
set sf0_compare [take_spare $sf0_compare_master [list [net_driver_anchor [lindex $sf0_signal 0]] [spare_anchor $differ_gate]] "sf bit 0 matched"]
if {[llength $sf1_nets] > 0} {
  set sf1_signal [nearest_net $sf1_nets $differ_gate]
}
set sf1_compare_master [expr {[llength $sf1_nets] > 0 && ![lindex $sf1_signal 1] ? "XOR2x1_*" : "XNOR2x1_*"}]
# A compare gate of the other polarity can be forced from the environment to see the logic check fail
if {[info exists ::env(ECO_SF1_COMPARE)]} {
  set sf1_compare_master $::env(ECO_SF1_COMPARE)
}
set sf1_compare [take_spare $sf1_compare_master [list [spare_anchor $differ_gate]] "sf bit 1 matched"]

# Head sf bit 1: NOR of two OAI22 halves gives its complement
if {[llength $sf1_nets] == 0} {
  set head_sf1 [take_spare NOR2x1_* [list [spare_anchor $sf1_compare]] "head sf bit 1 inverted"]
  set halves {}
  foreach pair {{0 1} {2 3}} {
    set anchors [list [spare_anchor $head_sf1]]
    foreach entry $pair {
      lappend anchors [net_driver_anchor [lindex [register_output [dict get $entries $entry [lindex $field_sf 1]]] 0]]
      lappend anchors [nearest_anchor [dict get $unselected_nets $entry]]
    }
    lappend halves [take_spare OAI22x1_* $anchors "head sf bit 1, entries [join $pair { and }]"]
  }
}

# Stream registers
set open_flop [take_spare DFFHQNx1_* [list [spare_anchor $matched_gate]] "open_valid_q"]
set sf0_flop  [take_spare DFFHQNx1_* [list [spare_anchor $sf0_compare]] "open_sf_q bit 0"]
set sf1_flop  [take_spare DFFHQNx1_* [list [spare_anchor $sf1_compare]] "open_sf_q bit 1"]

set restart_n_signal [signal_of $restart_nets 1 $open_flop]
set reset_signal [signal_of $reset_nets 0 $open_flop]
set open_gate [take_spare AOI21x1_* [list [spare_anchor $open_flop] [net_driver_anchor [lindex $restart_n_signal 0]] \
  [net_driver_anchor [lindex $reset_signal 0]]] "open_valid_q next"]
set sf0_gate [take_spare AOI22x1_* [list [spare_anchor $sf0_flop] [net_driver_anchor [lindex $restart_n_signal 0]]] \
  "open_sf_q bit 0 next"]
set sf1_gate [take_spare AOI22x1_* [list [spare_anchor $sf1_flop] [net_driver_anchor [lindex $restart_n_signal 0]]] \
  "open_sf_q bit 1 next"]

# Nets
set decode_new     [new_net dspsf_decode_high_zero]
set decode_new_n   [new_net dspsf_decode_high_set]
set reject_n_net   [new_net dspsf_reject_n_low]
set low_net        [new_net dspsf_opcode_low_clear]
set taken_net      [new_net dspsf_continuation_mismatched]
set matched_net    [new_net dspsf_stream_matched]
set differ_net     [new_net dspsf_sf_differs]
set sf0_match_net  [new_net dspsf_sf0_matched]
set sf1_match_net  [new_net dspsf_sf1_matched]
set open_n_net     [new_net dspsf_open_valid_n]
set open_next_net  [new_net dspsf_open_valid_next]
set osf0_net       [new_net dspsf_open_sf0]
set osf1_net       [new_net dspsf_open_sf1]
set osf0_next_net  [new_net dspsf_open_sf0_next]
set osf1_next_net  [new_net dspsf_open_sf1_next]

# Decode loads move to the new net
foreach iterm $decode_loads {
  $iterm disconnect
  $iterm connect $decode_new
  touch $decode_net
}
set moved_loads [lmap iterm $decode_loads { format "%s/%s" [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] }]

set op3_n_net [with_polarity $op3_signal 1 $decode_gate "head opcode bit 3 inverted"]
set op1_net   [with_polarity $op1_signal 0 $low_gate "head opcode bit 1"]
set op0_net   [with_polarity $op0_signal 0 $low_gate "head opcode bit 0"]
set clear_net [with_polarity $clear_signal 0 $taken_gate "head clear"]

join_pin $decode_driver A $decode_new_n
join_pin $decode_driver Y $decode_new
use_spare $decode_driver "decode's opcode bits 5:4 zero, forced nonzero on a reject"

join_pin $decode_gate A1 $op3_n_net
join_pin $decode_gate A2 $reject_n_net
join_pin $decode_gate B  $decode_net
join_pin $decode_gate Y  $decode_new_n
use_spare $decode_gate "decode's opcode bits 5:4 nonzero or rejected"

join_pin $reject_gate A $low_net
join_pin $reject_gate B $taken_net
join_pin $reject_gate Y $reject_n_net
use_spare $reject_gate "no reject, opcode bit 3 aside"

join_pin $low_gate A $op1_net
join_pin $low_gate B $op0_net
join_pin $low_gate Y $low_net
use_spare $low_gate "opcode bits 1:0 clear"

join_pin $taken_gate A $clear_net
join_pin $taken_gate B $matched_net
join_pin $taken_gate Y $taken_net
use_spare $taken_gate "no clear and stream not matched"

join_pin $matched_gate A $differ_net
join_pin $matched_gate B $open_n_net
join_pin $matched_gate Y $matched_net
use_spare $matched_gate "stream open and sf matched"

join_pin $differ_gate A $sf0_match_net
join_pin $differ_gate B $sf1_match_net
join_pin $differ_gate Y $differ_net
use_spare $differ_gate "sf differs"

# Compare gates: the flops' QN carry the current sf net's polarity
set cur_sf0_signal [signal_of [dict get $cur_sf_nets [lindex $field_sf 0]] 1 $sf0_gate]
set cur_sf1_signal [signal_of [dict get $cur_sf_nets [lindex $field_sf 1]] 1 $sf1_gate]

join_pin $sf0_compare A [lindex $sf0_signal 0]
join_pin $sf0_compare B $osf0_net
join_pin $sf0_compare Y $sf0_match_net
use_spare $sf0_compare "head sf bit 0 equals the stream's"
if {[lindex $cur_sf0_signal 1] != 1 || [lindex $cur_sf1_signal 1] != 1} {
  error "spare eco: the compare gates expect the current sf inverted"
}

if {[llength $sf1_nets] == 0} {
  set sf1_net [new_net dspsf_head_sf1_n]
  set sf1_inverted 1
  foreach half $halves pair {{0 1} {2 3}} index {0 1} {
    set half_net [new_net dspsf_head_sf1_half$index]
    foreach entry $pair pins {{A1 A2} {B1 B2}} {
      lassign $pins data_pin select_pin
      lassign [register_output [dict get $entries $entry [lindex $field_sf 1]]] data_net data_inverted
      if {!$data_inverted} { error "spare eco: the multiplexer expects inverted entry outputs" }
      set unselected [signal_of [dict get $unselected_nets $entry] 0 $half]
      if {[lindex $unselected 1]} { error "spare eco: the multiplexer expects an active-high unselected net" }
      join_pin $half $data_pin $data_net
      join_pin $half $select_pin [lindex $unselected 0]
    }
    join_pin $half Y $half_net
    use_spare $half "head sf bit 1 from entries [join $pair { and }]"
    join_pin $head_sf1 [lindex {A B} $index] $half_net
  }
  join_pin $head_sf1 Y $sf1_net
  use_spare $head_sf1 "head sf bit 1 inverted"
} else {
  lassign $sf1_signal sf1_net sf1_inverted
}
join_pin $sf1_compare A $sf1_net
join_pin $sf1_compare B $osf1_net
join_pin $sf1_compare Y $sf1_match_net
use_spare $sf1_compare "head sf bit 1 equals the stream's"

# Stream registers and their next state
set restart_n_net [with_polarity $restart_n_signal 1 $open_gate "cur_restart_q inverted"]
set restart_net   [with_polarity [signal_of $restart_nets 0 $sf0_gate] 0 $sf0_gate "cur_restart_q"]
set reset_net     [with_polarity $reset_signal 0 $open_gate "core reset"]

join_pin $open_gate A1 $open_n_net
join_pin $open_gate A2 $restart_n_net
join_pin $open_gate B  $reset_net
join_pin $open_gate Y  $open_next_net
use_spare $open_gate "open_valid_q next state, inverted"
join_pin $open_flop D  $open_next_net
join_pin $open_flop QN $open_n_net
use_spare $open_flop "open_valid_q, QN is !open_valid_q"

foreach gate [list $sf0_gate $sf1_gate] flop [list $sf0_flop $sf1_flop] \
        source [list $cur_sf0_signal $cur_sf1_signal] next [list $osf0_next_net $osf1_next_net] \
        stored [list $osf0_net $osf1_net] bit {0 1} {
  join_pin $gate A1 $restart_net
  join_pin $gate A2 [lindex $source 0]
  join_pin $gate B1 $restart_n_net
  join_pin $gate B2 $stored
  join_pin $gate Y  $next
  use_spare $gate "open_sf_q bit $bit next state, inverted"
  join_pin $flop D  $next
  join_pin $flop QN $stored
  use_spare $flop "open_sf_q bit $bit, QN is !open_sf_q"
}

# ----------------------------------------------------------------------------
# Functional check of the new logic
# ----------------------------------------------------------------------------

# The changed netlist is evaluated once more, with the spare flops seeded too, and the new
# nets must give the patched RTL's functions
array unset values
array set values {}
set stored_entry {}
dict for {entry bits} $entries {
  dict for {bit inst} $bits { dict set stored_entry $entry $bit [seed_register values $inst] }
}
set pointer {}
dict for {bit inst} [registers $queue_pointer_pattern] { dict set pointer $bit [seed_register values $inst] }
foreach entry [dict keys $entries] {
  set selected $word_mask
  dict for {bit word} $pointer {
    set selected [expr {$selected & ((($entry >> $bit) & 1) ? $word : $word ^ $word_mask)}]
  }
  dict set entry_selected $entry $selected
}
set restart_value [seed_register values $restart_register]
foreach bit $field_sf { dict set field_value $bit [seed_register values [dict get $field_inst $bit]] }
set reset_value [expr {[seed_register values $reset_register] ^ $word_mask}]
set open_valid [seed_register values $open_flop]
set open_sf0   [seed_register values $sf0_flop]
set open_sf1   [seed_register values $sf1_flop]
propagate values 16

set high_zero [expr {([head_bit 4] | [head_bit 5]) ^ $word_mask}]
set continuation [expr {[head_bit 3] & (([head_bit 1] | [head_bit 0] | [head_bit $field_clear]) ^ $word_mask)}]
set sf_differs [expr {([head_bit [lindex $field_sf 0]] ^ $open_sf0) | ([head_bit [lindex $field_sf 1]] ^ $open_sf1)}]
set reject [expr {$continuation & (($open_valid ^ $word_mask) | $sf_differs)}]

proc expect_net {net function label} {
  upvar values values
  global word_mask
  set name [$net getName]
  if {![info exists values($name)]} {
    set open {}
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach mterm [signal_mterms [$inst getMaster] INPUT] {
        set input [[$inst findITerm [$mterm getName]] getNet]
        if {$input eq "NULL" || ![info exists values([$input getName])]} {
          lappend open [plain_name $inst]/[$mterm getName]
        }
      }
    }
    error "spare eco: $label ($name) was not reached in the check, open inputs: $open"
  }
  if {$values($name) != $function} { error "spare eco: $label ($name) does not give its function" }
  puts "spare eco: $label checked on $name"
}
set not_restart [expr {$restart_value ^ $word_mask}]
expect_net $decode_new [expr {$high_zero & ($reject ^ $word_mask)}] "decode of opcode bits 5:4"
expect_net $open_next_net [expr {($reset_value ^ $word_mask) & ($open_valid | $restart_value)}] "open_valid_q next"
# The flop stores the next value of its QN's complement, so its D equals the next !QN
expect_net $osf0_next_net [expr {(($restart_value & [dict get $field_value [lindex $field_sf 0]]) | ($not_restart & $open_sf0))}] \
  "open_sf_q bit 0 next"
expect_net $osf1_next_net [expr {(($restart_value & [dict get $field_value [lindex $field_sf 1]]) | ($not_restart & $open_sf1))}] \
  "open_sf_q bit 1 next"

# Used spares and their tie nets stay out of reach of any later repair
dict for {name spare} $spares {
  if {[dict get $spare used]} { [dict get $spare inst] setDoNotTouch 1 }
}
foreach name [dict keys $cut_ties] {
  [$block findNet $name] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Layout before routing
# ----------------------------------------------------------------------------

# Every instance with its master and place
proc placement_snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Wire shapes of a net by layer: length in DBU and the shapes themselves
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [[expr {$via ne "NULL" ? [$via getBottomLayer] : [[$shape getVia] getBottomLayer]}] getUpperLayer]
      set length 0
    } else {
      set layer [$shape getTechLayer]
      set length [$shape getLength]
    }
    dict lappend shapes [$layer getName] [list $length [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

proc wiring_snapshot {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      set boxes {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            set layer [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
          } else {
            set layer [[$box getTechLayer] getName]
          }
          lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set nets [$net getName] [dict create special [lsort $boxes]]
    } else {
      set shapes [wire_shapes $net]
      dict for {layer list} $shapes { dict set shapes $layer [lsort $list] }
      dict set nets [$net getName] $shapes
    }
  }
  return $nets
}

set placed_before [placement_snapshot]
set wiring_before [wiring_snapshot]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

set route_start [clock seconds]
file delete $build/reports/spare_eco_drc.rpt
detailed_route \
  -output_drc $build/reports/spare_eco_drc.rpt \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -or_seed $route_seed \
  -verbose 1
set violations 0
if {[file exists $build/reports/spare_eco_drc.rpt]} {
  set handle [open $build/reports/spare_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts "spare eco: routed in [expr {[clock seconds] - $route_start}] s, $violations violations"

global_connect
check_placement -verbose
check_endpoints

# ----------------------------------------------------------------------------
# Held cells and layers
# ----------------------------------------------------------------------------

set placed_after [placement_snapshot]
set wiring_after [wiring_snapshot]

set cell_changes 0
dict for {name entry} $placed_after {
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $entry} { incr cell_changes }
}
foreach name [dict keys $placed_before] {
  if {![dict exists $placed_after $name]} { incr cell_changes }
}

# Nets whose wiring differs in any way, and the layers that differ
set rerouted {}
set changed_layers {}
set added_length {}
set via_change {}
dict for {name after} $wiring_after {
  set before [expr {[dict exists $wiring_before $name] ? [dict get $wiring_before $name] : {}}]
  if {$before eq $after} continue
  dict set rerouted $name 1
  foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
    if {$old eq $new} continue
    dict set changed_layers $layer 1
    if {$layer eq "special"} continue
    set length 0
    foreach shape $new { incr length [lindex $shape 0] }
    foreach shape $old { incr length [expr {-[lindex $shape 0]}] }
    dict incr added_length $layer $length
    dict incr via_change $layer [expr {[llength $new] - [llength $old]}]
  }
}
foreach name [dict keys $wiring_before] {
  if {![dict exists $wiring_after $name]} { dict set rerouted $name 1 }
}
set held_changed {}
foreach layer [dict keys $changed_layers] {
  if {$layer ni $eco_layers} { lappend held_changed $layer }
}

puts "spare eco: $cell_changes cells changed, [dict size $rerouted] nets rerouted, layers changed: [lsort [dict keys $changed_layers]]"

# A failed check leaves no database for the final views
if {$violations > 0} {
  error "spare eco: $violations routing violations are left"
}
if {$cell_changes > 0} {
  error "spare eco: $cell_changes cells were added, removed, moved or resized"
}
if {[llength $held_changed] > 0} {
  error "spare eco: held layers changed: $held_changed"
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# The database goes out before extraction, which drops the router's patches
write_db $build/12_fill.odb

set handle [open $build/reports/spare_pins.txt w]
foreach record $cell_records {
  lassign $record inst master function
  puts $handle [format "cell %-28s %-22s %s" $inst $master $function]
}
foreach record $pin_records {
  lassign $record inst pin net
  puts $handle [format "pin  %-28s %-3s %s" $inst $pin $net]
}
close $handle

# ----------------------------------------------------------------------------
# Timing through the new logic
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
constrain_built_tree

set through [get_nets dspsf_*]

proc worst_through {through side corner} {
  set paths [find_timing_paths -through $through -path_delay $side -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  get_property [lindex $paths 0] slack
}

# Farthest load of a spare's output, Manhattan, in um
proc load_distance {inst} {
  global dbu
  lassign [centre $inst] x y
  set farthest 0
  foreach mterm [signal_mterms [$inst getMaster] OUTPUT] {
    foreach iterm [[[$inst findITerm [$mterm getName]] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [centre [$iterm getInst]] lx ly
      set farthest [expr {max($farthest, abs($x - $lx) + abs($y - $ly))}]
    }
  }
  expr {double($farthest) / $dbu}
}

utl::redirectFileBegin $build/reports/spare_eco.rpt
puts "Metal-only change of the routed 1.2 top from spare cells, extracted parasitics"
puts ""
puts [format "base DEF md5 %s as recorded in %s" $opened_sum $base_sums]
puts ""
puts "Spares used"
puts ""
puts [format "%-28s %-22s %-22s %10s  %s" instance master group "loads um" purpose]
dict for {name spare} $spares {
  if {![dict get $spare used]} continue
  puts [format "%-28s %-22s %-22s %10.1f  %s" $name [dict get $spare master] [dict get $spare group] \
    [load_distance [dict get $spare inst]] [dict get $spare purpose]]
}
puts ""
puts "Decode loads moved from [$decode_net getName] to [$decode_new getName]: [join $moved_loads {, }]"
puts ""
puts "Tie nets cut: [join [lsort [dict keys $cut_ties]] {, }]"
puts ""
foreach flop [list $open_flop $sf0_flop $sf1_flop] {
  puts "[plain_name $flop] stays on its clock leaf [[[$flop findITerm CLK] getNet] getName]"
}
puts ""
puts "Nets changed by the stage ([dict size $touched]): [join [lsort [dict keys $touched]] {, }]"
puts ""
puts "Nets rerouted ([dict size $rerouted]): [join [lsort [dict keys $rerouted]] {, }]"
puts ""
puts [format "%-8s %14s %12s" layer "wire um added" "vias added"]
foreach layer [lsort -dictionary [dict keys $added_length]] {
  if {[string match V* $layer]} {
    puts [format "%-8s %14s %12d" $layer - [dict get $via_change $layer]]
  } else {
    puts [format "%-8s %14.2f %12s" $layer [expr {[dict get $added_length $layer] / double($dbu)}] -]
  }
}
puts ""
puts "Layers that may change: [join $eco_layers { }]. Held: [join $held_layers { }] and the base layers."
puts "Layers changed: [join [lsort -dictionary [dict keys $changed_layers]] { }]"
puts "Cells added, removed, moved or resized: $cell_changes"
puts "Routing violations: $violations"
puts ""
puts [format "%-30s %10s %10s" "worst path through the change" SS FF]
foreach side {max min} label {"setup slack (ps)" "hold slack (ps)"} {
  set figures {}
  foreach corner {SS FF} {
    set slack [worst_through $through $side $corner]
    lappend figures [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
  }
  puts [format "%-30s %10s %10s" $label {*}$figures]
}
puts ""
report_checks -path_delay max -scenes $setup_corner -through $through -fields {slew cap fanout}
report_checks -path_delay min -scenes $hold_corner -through $through -fields {slew cap fanout}
utl::redirectFileEnd
puts [read [set handle [open $build/reports/spare_eco.rpt]]]
close $handle

puts "spare eco: stage took [expr {[clock seconds] - $stage_start}] s"
