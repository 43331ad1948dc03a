# useful skew at clock gates, for the timing ECO (flow/eco.tcl)
# The tree balances each clock gate's registers to the latest group's mean arrival, and the leaf split then delays
# the far registers of a net by its buffer. Setup paths from an ungated register behind a split buffer into a gated
# group lose that difference: r27's worst path runs from u_alias.s5_valid, behind a split buffer, to the alias
# result registers behind u_alias.u_result_gate, which the tree clocks about 100 ps earlier (r26, r27).
#
# For each clock gate whose registers capture a setup miss, delay buffers go one at a time ahead of the gate's CLK
# pin, and the count kept is the one that gives the best worst slack over the paths into and out of the group: the
# paths that reach it gain a buffer's delay, those that leave it lose as much, and those inside it keep theirs. No
# register of a group is moved later than skew_limit after the mean arrival at any corner, inside the 59 ps that
# the port registers may stand from it. Hold is repaired after this, as always.

# register clock pins behind a clock gate, through the buffers of its net; none for a memory's gate
proc skew_group_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return {}
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins $iterm
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $pins
}

proc skew_sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error RSZ 902 "useful skew: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# the group's data inputs and outputs as timing pins
proc skew_group_pins {clock_pins} {
  set inputs {}
  set outputs {}
  foreach clock_pin $clock_pins {
    foreach iterm [[$clock_pin getInst] getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] || $iterm eq $clock_pin} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [skew_sta_pin $iterm]
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs [skew_sta_pin $iterm]
      }
    }
  }
  return [list $inputs $outputs]
}

# worst setup slack over pins, in ps; a pin that no timed path reaches counts as 1 ns
proc skew_worst {pins} {
  set worst 1000.0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e20} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# the latest register of the group against the mean arrival, in ps, over the corners
proc skew_offset {clock_pins means} {
  set worst -1e9
  foreach iterm $clock_pins {
    set pin [skew_sta_pin $iterm]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk]} {
      continue
    }
    dict for {corner time} [dict get $arrivals clk] {
      set worst [expr {max($worst, ($time - [dict get $means $corner]) * 1e12)}]
    }
  }
  return $worst
}

# a delay buffer ahead of a pin, placed at its cell
proc skew_insert_buffer {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the buffer nearest the clock's source is taken out again
proc skew_remove_first {buffer} {
  set block [ord::get_db_block]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

# Delays the clock gates with setup misses, in passes until one moves none; returns a line per move for the report.
proc useful_skew {master skew_limit max_buffers max_passes} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk] name pins means
  set lines {}
  set count 0
  set added {}
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set clock_pins [skew_group_clock_pins $inst]
        if {[llength $clock_pins]} {
          lassign [skew_group_pins $clock_pins] inputs outputs
          set capture [skew_worst $inputs]
          if {$capture < 0.0} {
            lappend gates [list $capture $inst $clock_pins $inputs $outputs]
          }
        }
      }
    }
    set moved 0
    foreach entry [lsort -real -index 0 $gates] {
      lassign $entry capture gate clock_pins inputs outputs
      set gate_name [$gate getName]
      set earlier [expr {[dict exists $added $gate_name] ? [dict get $added $gate_name] : 0}]
      set gate_clock [$gate findITerm CLK]
      set best [expr {min([skew_worst $inputs], [skew_worst $outputs])}]
      set start $best
      set kept 0
      set buffers {}
      set start_offset [skew_offset $clock_pins $means]
      while {$earlier + [llength $buffers] < $max_buffers} {
        set buffer [skew_insert_buffer $gate_clock $master "skew_delay_$count"]
        incr count
        set buffers [linsert $buffers 0 $buffer]
        set gate_clock [$buffer findITerm A]
        set figure [expr {min([skew_worst $inputs], [skew_worst $outputs])}]
        if {[skew_offset $clock_pins $means] > $skew_limit || $figure <= $best} {
          break
        }
        set best $figure
        set kept [llength $buffers]
      }
      while {[llength $buffers] > $kept} {
        set buffers [lassign $buffers first]
        skew_remove_first $first
      }
      if {$kept} {
        incr moved
        dict set added $gate_name [expr {$earlier + $kept}]
        lappend lines [format "pass %d, %s: %d buffers, worst slack into and out of %d registers %.1f to %.1f ps,\
          latest register %.1f ps after the mean before" $pass $gate_name $kept [llength $clock_pins] $start $best \
          $start_offset]
      }
    }
    if {!$moved} {
      break
    }
  }
  return $lines
}
