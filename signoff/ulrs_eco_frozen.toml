# Written by make eco-frozen (scripts/eco_frozen.py) from the ECO patch and the report of the
# ECO's last layout step; not edited by hand. The removed cells drive nothing once the changed
# endpoints are rewired, the added flops are the new registers, and the added clock buffers are
# the new leaves that clock them alone.
[frozen]
except = [
  "_083229_",
  "_084410_",
  "_084411_",
  "_084412_",
  "_084413_",
  "_084414_",
  "_084415_",
  "_084416_",
  "_084438_",
  "_084439_",
  "_084440_",
  "_084441_",
  "_084442_",
  "_084443_",
  "_084444_",
  "_084445_",
  "_084446_",
  "_084447_",
  "_084448_",
  "_084449_",
  "_084450_",
  "_084451_",
  "_084452_",
  "_084453_",
  "_084945_",
  "_103435_",
  "_103436_",
  "_103437_",
  "_103438_",
  "_103439_",
  "_103440_",
  "_103441_",
  "_103442_",
  "_103444_",
  "_103445_",
  "_103446_",
  "_103447_",
  "_103448_",
  "_103449_",
  "_103450_",
  "_103451_",
  "_103931_",
  "_103933_",
  "_103934_",
  "_105309_",
  "_105442_",
  "_105453_",
  "_105454_",
  "_115301_",
  "_117150_",
  "_117151_",
  "_117152_",
  "_117153_",
  "_117154_",
  "_117155_",
  "_117466_",
  "_117516_",
  "_117517_",
  "_117518_",
  "_119452_",
  "_119453_",
  "_119455_",
  "_119456_",
  "_119457_",
  "_119458_",
  "_119459_",
  "_119460_",
  "_123702_",
  "_123703_",
  "_123704_",
  "_123944_",
  "_123945_",
  "_123946_",
  "_123947_",
  "_123948_",
  "_123949_",
  "_126145_",
  "_126146_",
  "_126509_",
  "_126510_",
  "_126511_",
  "_126512_",
  "_126514_",
  "_126515_",
  "_126517_",
  "_126518_",
  "_126519_",
  "_126520_",
  "_126521_",
  "_131477_",
  "_131479_",
  "_131481_",
  "_131483_",
  "_131485_",
  "_131486_",
  "_131487_",
  "_131488_",
  "_131489_",
  "_131490_",
  "_131563_",
  "_131564_",
  "_131565_",
  "_131566_",
  "_134865_",
  "_134866_",
  "_134867_",
  "_136871_",
  "hold21899",
  "rebuffer10849",
  "rebuffer14057",
  "rebuffer5761",
  "rebuffer5762",
  "u_cfg_regs.refused_beats$_DFFE_PP_",
  "u_desc_queue.d2_stream_beats[0]$_DFFE_PP_",
  "u_desc_queue.d2_stream_beats[1]$_DFFE_PP_",
  "u_desc_queue.d2_stream_beats[2]$_DFFE_PP_",
  "u_desc_queue.d2_stream_beats[3]$_DFFE_PP_",
  "u_uci_queue.decoded_end[0]$_DFFE_PP_",
  "u_uci_queue.decoded_end[1]$_DFFE_PP_",
  "u_uci_queue.decoded_end[2]$_DFFE_PP_",
  "u_uci_queue.decoded_end[3]$_DFFE_PP_",
  "u_uci_queue.decoded_end[4]$_DFFE_PP_",
  "u_uci_queue.decoded_end[5]$_DFFE_PP_",
  "u_uci_queue.decoded_end[6]$_DFFE_PP_",
  "u_uci_queue.drop_beat$_DFF_P_",
  "u_uci_queue.drop_count[0]$_DFFE_PP_",
  "u_uci_queue.drop_count[10]$_DFFE_PP_",
  "u_uci_queue.drop_count[11]$_DFFE_PP_",
  "u_uci_queue.drop_count[12]$_DFFE_PP_",
  "u_uci_queue.drop_count[13]$_DFFE_PP_",
  "u_uci_queue.drop_count[14]$_DFFE_PP_",
  "u_uci_queue.drop_count[15]$_DFFE_PP_",
  "u_uci_queue.drop_count[1]$_DFFE_PP_",
  "u_uci_queue.drop_count[2]$_DFFE_PP_",
  "u_uci_queue.drop_count[3]$_DFFE_PP_",
  "u_uci_queue.drop_count[4]$_DFFE_PP_",
  "u_uci_queue.drop_count[5]$_DFFE_PP_",
  "u_uci_queue.drop_count[6]$_DFFE_PP_",
  "u_uci_queue.drop_count[7]$_DFFE_PP_",
  "u_uci_queue.drop_count[8]$_DFFE_PP_",
  "u_uci_queue.drop_count[9]$_DFFE_PP_",
  "u_uci_queue.drop_count_in[0]$_DFFE_PP_",
  "u_uci_queue.drop_count_in[1]$_DFFE_PP_",
  "u_uci_queue.drop_count_in[2]$_DFFE_PP_",
  "u_uci_queue.drop_count_in[3]$_DFFE_PP_",
  "u_uci_queue.drop_first[0]$_DFFE_PP_",
  "u_uci_queue.drop_first[10]$_DFFE_PP_",
  "u_uci_queue.drop_first[11]$_DFFE_PP_",
  "u_uci_queue.drop_first[12]$_DFFE_PP_",
  "u_uci_queue.drop_first[13]$_DFFE_PP_",
  "u_uci_queue.drop_first[14]$_DFFE_PP_",
  "u_uci_queue.drop_first[15]$_DFFE_PP_",
  "u_uci_queue.drop_first[16]$_DFFE_PP_",
  "u_uci_queue.drop_first[17]$_DFFE_PP_",
  "u_uci_queue.drop_first[18]$_DFFE_PP_",
  "u_uci_queue.drop_first[19]$_DFFE_PP_",
  "u_uci_queue.drop_first[1]$_DFFE_PP_",
  "u_uci_queue.drop_first[20]$_DFFE_PP_",
  "u_uci_queue.drop_first[21]$_DFFE_PP_",
  "u_uci_queue.drop_first[22]$_DFFE_PP_",
  "u_uci_queue.drop_first[23]$_DFFE_PP_",
  "u_uci_queue.drop_first[24]$_DFFE_PP_",
  "u_uci_queue.drop_first[25]$_DFFE_PP_",
  "u_uci_queue.drop_first[26]$_DFFE_PP_",
  "u_uci_queue.drop_first[27]$_DFFE_PP_",
  "u_uci_queue.drop_first[2]$_DFFE_PP_",
  "u_uci_queue.drop_first[3]$_DFFE_PP_",
  "u_uci_queue.drop_first[4]$_DFFE_PP_",
  "u_uci_queue.drop_first[5]$_DFFE_PP_",
  "u_uci_queue.drop_first[6]$_DFFE_PP_",
  "u_uci_queue.drop_first[7]$_DFFE_PP_",
  "u_uci_queue.drop_first[8]$_DFFE_PP_",
  "u_uci_queue.drop_first[9]$_DFFE_PP_",
  "u_uci_queue.drop_first_in[0]$_DFFE_PP_",
  "u_uci_queue.drop_first_in[1]$_DFFE_PP_",
  "u_uci_queue.drop_first_in[2]$_DFFE_PP_",
  "u_uci_queue.drop_first_in[3]$_DFFE_PP_",
  "u_uci_queue.drop_first_in[4]$_DFFE_PP_",
  "u_uci_queue.drop_first_in[5]$_DFFE_PP_",
  "u_uci_queue.drop_first_in[6]$_DFFE_PP_",
  "u_uci_queue.drop_head[0]$_DFFE_PP_",
  "u_uci_queue.drop_head[1]$_DFFE_PP_",
  "u_uci_queue.drop_in$_DFF_P_",
  "u_uci_queue.drop_last$_DFF_P_",
  "u_uci_queue.drop_records[0]$_DFF_P_",
  "u_uci_queue.drop_records[1]$_DFF_P_",
  "u_uci_queue.drop_records[2]$_DFF_P_",
  "u_uci_queue.drop_tail[0]$_DFFE_PP_",
  "u_uci_queue.drop_tail[1]$_DFFE_PP_",
  "u_uci_queue.stream_position[0]$_DFFE_PP_",
  "u_uci_queue.stream_position[1]$_DFFE_PP_",
  "u_uci_queue.stream_position[2]$_DFFE_PP_",
  "u_uci_queue.stream_position[3]$_DFFE_PP_",
  "u_uci_queue.stream_position[4]$_DFFE_PP_",
  "u_uci_queue.stream_position[5]$_DFFE_PP_",
  "u_uci_queue.stream_position[6]$_DFFE_PP_",
  "eco_clkbuf_leaf_0",
  "eco_clkbuf_leaf_1",
  "eco_clkbuf_leaf_2",
  "eco_clkbuf_leaf_3",
  "eco_clkbuf_leaf_4",
  "eco_clkbuf_leaf_5",
  "eco_clkbuf_leaf_6",
  "eco_clkbuf_leaf_7",
  "eco_clkbuf_leaf_8"
]
