# Inclusive placement regions

# Instances whose names match any of the patterns
proc insts_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Holds the instances inside a box given in microns. Note that the placer then keeps every
# other cell out of the box, so regions are kept small.
proc hold_in_region {name box insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "region $name: [llength $insts] cells"
}

# Adds to a set of instances the logic that feeds only them, so that a region
# can hold a register stage together with the gates between its registers
proc add_feeding_logic {insts} {
  set member [dict create]
  foreach inst $insts {
    dict set member [$inst getName] 1
  }
  set pending $insts
  set added 0
  while {[llength $pending] > 0} {
    set next {}
    foreach inst $pending {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} {
            continue
          }
          set driver [$source getInst]
          set master [$driver getMaster]
          if {[dict exists $member [$driver getName]] || [$master isBlock] || [$master isSequential]} {
            continue
          }
          set feeds_only_members 1
          foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            if {[llength [[$output getNet] getBTerms]] > 0} {
              set feeds_only_members 0
            }
            foreach load [[$output getNet] getITerms] {
              if {[$load isInputSignal] && ![dict exists $member [[$load getInst] getName]]} {
                set feeds_only_members 0
              }
            }
          }
          if {$feeds_only_members} {
            dict set member [$driver getName] 1
            lappend insts $driver
            lappend next $driver
            incr added
          }
        }
      }
    }
    set pending $next
  }
  puts "feeding logic: $added cells"
  return $insts
}
