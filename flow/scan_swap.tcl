# SCAN FLOPS
# Every plain flop becomes the scan flop of the same drive and Vt, with its scan enable on scan_en.
# The scan inputs are joined later, by location, once the cells are placed. The first stage of each
# synchroniser stays a plain flop, so that it feeds nothing but the second stage.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set skip_patterns $::env(SCAN_SKIP_REGISTERS)

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $skip_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr skipped
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 910 "scan swap: $swapped flops replaced by scan flops, $skipped synchroniser stages kept plain"

# CLOCK GATES FROM SYNTHESIS
# Synthesis leaves the test enable of the gates that it infers open, and reading the netlist ties
# it low. They take scan_en instead, so that every register behind them shifts.
set joined 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tie {}
  set driven 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      if {[string match "TIELO*" [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      } else {
        set driven 1
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set driven 1
    }
  }
  if {$driven} {
    continue
  }
  $test_pin disconnect
  if {$net ne "NULL" && [llength [$net getITerms]] <= 1} {
    if {$tie ne ""} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
  $test_pin connect $scan_enable
  incr joined
}
utl::info FLW 911 "scan swap: $joined inferred clock gates take scan_en as test enable"
