read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# SUPPLY PINS ON M8
# The grid makes pins of its M9 straps only. The M8 straps under them become pins of the same nets
# in this session, so that the abstract offers both layers and blocks neither.
set m8 [[ord::get_db_tech] findLayer M8]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  if {!$straps} {
    error "$name has no strap on M8"
  }
  $bpin setPlacementStatus FIRM
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# NETLISTS
# The physical netlist keeps taps, decaps and fill with their supply pins. The logical one leaves out
# every cell without a function.
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
