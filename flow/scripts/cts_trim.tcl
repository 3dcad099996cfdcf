# Trim of the ungated register tree's delay chain (levels without partitions),
# on global-route parasitics
#
# The tree builder counts the clock gates as macros: it builds their tree and
# the ungated registers' tree (clk_regs) apart and puts a chain of delay
# buffers ahead of clk_regs to match the gated branches. In bank_pair it
# overshot: at sign-off the ungated registers were clocked 53 ps after the
# gated ones (335 against 282 ps at SS), which adds to the block's insertion
# delay and to the skew between its registers. On the tree stage's estimated
# wires the two groups stood 1.8 ps apart, so the gap is judged on the global
# route's wires instead. Buffers are taken out of that
# chain one at a time from the root, while the ungated registers' mean arrival
# stays more than half a buffer's delay after the gated registers' mean.

source $scripts_dir/clock_taps.tcl

proc trim_registers_below { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $cell] } {
      lappend found "[$inst getName]/CLK"
    } elseif { [regexp {^(BUF|ICG)} $cell] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output != "NULL" } {
        lappend found {*}[trim_registers_below $output]
      }
    }
  }
  return $found
}

proc trim_mean { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property [get_pins $pin] arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

set block [ord::get_db_block]
set trim_clock_net [[$block findBTerm clk] getNet]
set trim_chain {}
set trim_net $trim_clock_net
while { 1 } {
  set next ""
  foreach iterm [$trim_net getITerms] {
    if { [$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]] } {
      set next [$iterm getInst]
    }
  }
  if { $next == "" } {
    break
  }
  lappend trim_chain $next
  set trim_net [[$next findITerm Y] getNet]
  if { [llength [$trim_net getITerms]] != 2 } {
    break
  }
}

if { [llength $trim_chain] } {
  estimate_parasitics -global_routing
  set ungated [trim_registers_below [[[lindex $trim_chain end] findITerm Y] getNet]]
  array unset trim_is_ungated
  foreach pin $ungated {
    set trim_is_ungated($pin) 1
  }
  set gated {}
  foreach pin [trim_registers_below $trim_clock_net] {
    if { ![info exists trim_is_ungated($pin)] } {
      lappend gated $pin
    }
  }
  # The gap is read once: the nets that a removal joins have no global route
  # until the incremental route after the repair, so each buffer's own delay
  # stands for what its removal gains.
  set trimmed 0
  set gap [expr { [trim_mean $ungated] - [trim_mean $gated] }]
  set left $gap
  foreach buffer $trim_chain {
    set step [expr { [get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
      - [get_property [get_pins [$buffer getName]/A] arrival_max_rise] }]
    if { $left <= $step / 2.0 } {
      break
    }
    remove_delay_buffer $buffer
    set left [expr { $left - $step }]
    incr trimmed
  }
  utl::report [format "ungated registers %.1f ps after the gated ones on global-route wires; %d of %d delay buffers taken out, about %.1f ps left" \
    $gap $trimmed [llength $trim_chain] $left]
}
