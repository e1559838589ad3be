# Supply nets of a placed database: openroad -exit .ci/supply.tcl with LQP_ODB set
read_db $::env(LQP_ODB)

# Every cell and macro on both supplies
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "$unconnected unconnected supply pins"

# Each supply net in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net
}

if {$unconnected > 0} {
  exit 1
}
