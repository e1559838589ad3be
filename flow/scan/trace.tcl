# Netlist tracing shared by the stitcher and the layout check

# Follows a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {A CLK} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# True for a flop whose output feeds nothing but flop D pins, as a synchronizer's first stage does
proc feeds_only_flops {inst sync_patterns} {
  foreach pattern $sync_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![string match SDFH* [[[$term getInst] getMaster] getName]]} {
      return 0
    }
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "D"} {
      return 0
    }
  }
  return 1
}
