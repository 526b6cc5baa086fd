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
