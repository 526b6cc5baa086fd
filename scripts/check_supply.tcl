# Fails when a supply pin of any instance is left off VDD or VSS, or a supply net is broken.
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

if {[llength $loose] > 0} {
  puts "FAIL supply pins off their nets: [llength $loose], first [lrange $loose 0 4]"
  exit 1
}

# GRID CONTINUITY
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    puts "FAIL no supply net $net"
    exit 1
  }
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL $net: $message"
    exit 1
  }
}

puts "PASS every supply pin on its net, VDD and VSS in one piece"
exit 0
