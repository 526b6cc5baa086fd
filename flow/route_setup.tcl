# LAYER ADJUSTMENTS
# Over the bank row the SRAMs block M1 to M4, so the read and write buses cross it on M6 alone and
# crowd the channel mouths. The router closed the first layout in six passes with the stock 25%
# reserve everywhere, so the upper layers keep only 10%.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# THRESHOLD VOLTAGE
# The repair at global route sizes every cell again. With SLVT free it took the four-lane block
# from 23.7% to 31.4% of cells, over the specification's 28%, so from here the repairs take no new
# SLVT cell. The ECO on the routed layout still may, for the few cells that it changes.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# LONG NETS
# Three of the last edges over capacity lay in the band below the DFT lane strip, on M2 and M4, each
# crossed by nets that run 50 to 190 um across the block at that height (input buffers, the
# mapper's select nets and repair buffers), beside the output bank registers whose own pins take
# those layers. A signal net whose pins span LONG_NET_SPAN um or more across is kept to
# LONG_NET_LAYERS, so that it crosses on M4 and M6 and leaves M2 and M3 to the short nets; ways into
# its pins still reach the lower layers. The nets that an SRAM drives start on M4 at the macro's
# edge, and with LONG_NET_MACRO_NETS they keep to the range too, so that the read wires leave M2 in
# the channels to the registers that load from them. The nets are chosen here, before global
# routing; the layout tool's hook (LONG_NETS_TCL) gives them the range.
set long_nets {}
set macro_nets 0
set long_span [ord::microns_to_dbu $::env(LONG_NET_SPAN)]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set x_min {}
  set x_max {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x_min [expr {$x_min eq "" ? [$box xMin] : min($x_min, [$box xMin])}]
    set x_max [expr {$x_max eq "" ? [$box xMax] : max($x_max, [$box xMax])}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x_min [expr {$x_min eq "" ? [$box xMin] : min($x_min, [$box xMin])}]
    set x_max [expr {$x_max eq "" ? [$box xMax] : max($x_max, [$box xMax])}]
  }
  set from_macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set from_macro 1
    }
  }
  if {$x_min eq ""} {
    continue
  }
  if {$x_max - $x_min >= $long_span} {
    lappend long_nets [$net getName]
  } elseif {$from_macro && $::env(LONG_NET_MACRO_NETS)} {
    lappend long_nets [$net getName]
    incr macro_nets
  }
}
utl::info FLW 960 "[llength $long_nets] nets keep to $::env(LONG_NET_LAYERS): [expr {[llength $long_nets] - $macro_nets}] span $::env(LONG_NET_SPAN) um or more across, $macro_nets more are driven by an SRAM"
source $::env(LONG_NETS_TCL)
