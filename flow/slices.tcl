source $::env(FLOORPLAN_NUMBERS)

# Hooks are sourced inside a procedure, so the state that the procedures below share is global.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round([dict get $::floorplan halo] * $dbu)}]

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# MACROS
set banks {}
set dft_buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeram7_64x256 { lappend dft_buffers $inst }
  }
}
if {[llength $banks] != 8 || [llength $dft_buffers] != 2} {
  utl::error FLW 920 "expected 8 bank and 2 DFT buffer macros, found [llength $banks] and [llength $dft_buffers]"
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set dft_buffers [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $dft_buffers]
set west_bank [lindex $banks 0]
set bank_box [$west_bank getBBox]

# Centre height of a macro pin in the layout. Mirroring about the y axis keeps it.
proc pin_y {inst name} {
  set box [[lindex [[[$inst getMaster] findMTerm $name] getMPins] 0] getBBox]
  expr {[[$inst getBBox] yMin] + ([$box yMin] + [$box yMax]) / 2}
}

# ROWS
# Free space of each row piece, less the taps and end caps that the floorplan placed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::site_width $site_width
set ::row_height $row_height
set core_box [$block getCoreArea]
set ::core_ly [$core_box yMin]
array unset ::segments
array unset ::orients
array unset ::taken
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::segments([$box yMin]) [list [$box xMin] [$box xMax]]
  set ::orients([$box yMin]) [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![$inst isBlock]} {
    set box [$inst getBBox]
    lappend ::taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc row_of {y} {
  expr {$::core_ly + int(floor(double($y - $::core_ly) / $::row_height)) * $::row_height}
}

# Puts a register in the free sites of the row at height y nearest to x. It is fixed there before
# the first global placement, so that the scan chains, which are stitched by location, and the rest
# of the logic are built around it.
proc put_register {inst x y} {
  set row [row_of $y]
  if {![info exists ::segments($row)]} {
    utl::error FLW 922 "no row at [ord::dbu_to_microns $row] um for [plain_name $inst]"
  }
  set width [[$inst getMaster] getWidth]
  set used [expr {[info exists ::taken($row)] ? $::taken($row) : {}}]
  for {set step 0} {$step < 2000} {incr step} {
    set shift [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $::site_width}]
    foreach segment $::segments($row) {
      lassign $segment lx ux
      set left [expr {$lx + int(floor(double($x - $width / 2 - $lx) / $::site_width)) * $::site_width + $shift}]
      set right [expr {$left + $width}]
      if {$left < $lx || $right > $ux} {
        continue
      }
      set clear 1
      foreach span $used {
        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend ::taken($row) [list $left $right]
        $inst setOrient $::orients($row)
        $inst setLocation $left $row
        $inst setPlacementStatus FIRM
        return [list $left $row]
      }
    }
  }
  utl::error FLW 923 "no free site near [ord::dbu_to_microns [expr {round($x)}]] um in the row of [plain_name $inst]"
}

# Registers by name, with the trailing bit index split off.
array unset ::registers
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^(.*)\[(\d+)\]\$_[A-Z_]+$} [plain_name $inst] -> bus bit]} {
    set ::registers($bus,$bit) $inst
  }
}

proc bus_bits {bus} {
  set found {}
  set pattern "[string map {\[ \\\[ \] \\\]} $bus],*"
  foreach key [array names ::registers $pattern] {
    lappend found [list [lindex [split $key ,] end] $::registers($key)]
  }
  lsort -integer -index 0 $found
}

set ::slice_plan {}
proc record {group slice inst location box} {
  lassign $location x y
  lassign $box lx ly ux uy
  lappend ::slice_plan [join [list [plain_name $inst] $group $slice \
    {*}[lmap value [list $x $y $lx $ly $ux $uy] {format %.3f [ord::dbu_to_microns $value]}]] "\t"]
}

# WORD SLOTS
# Bit b of word slot j lies at the height of the bank pin wd_in[32j+b], and its slice is the band
# halfway to the neighbouring pins. The assembly column stands west of the first bank channel.
set lanes [llength [lsort -unique [lmap key [array names ::registers "u_re_mapper.g_lane*"] {
  regsub {^u_re_mapper\.g_lane\[(\d+)\].*} $key {\1}
}]]]
set ::pin_pitch [expr {[pin_y $west_bank "wd_in\[1\]"] - [pin_y $west_bank "wd_in\[0\]"]}]
set ::slot_y {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend ::slot_y [pin_y $west_bank "wd_in\[$bit\]"]
}
set flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set assembly_ux [expr {[$bank_box xMin] - round([dict get $::floorplan bank_edge_channel] * $dbu)}]
set assembly_lx [expr {$assembly_ux - 3 * $flop_width}]

proc slot_slice {pin lx ux} {
  set y [lindex $::slot_y $pin]
  list $lx [expr {$y - $::pin_pitch / 2}] $ux [expr {$y + $::pin_pitch / 2}]
}

# ASSEMBLY REGISTERS
# At two lanes the first two slots of a word wait in element_held, and the last two are written
# straight from the lanes' output registers. At four lanes every slot comes from its own lane.
set assembly {}
for {set slot 0} {$slot < 4} {incr slot} {
  foreach entry [bus_bits u_re_mapper.g_beats.element_held] {
    lassign $entry bit inst
    if {$bit / 32 == $slot} {
      lappend assembly [list $slot [expr {$bit % 32}] $inst]
    }
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set slot [expr {$lanes == 2 ? $lane + 2 : $lane}]
  foreach half {i q} offset {0 16} {
    foreach entry [bus_bits "u_re_mapper.g_lane\[$lane\].u_cover_amp.out_$half"] {
      lassign $entry bit inst
      lappend assembly [list $slot [expr {$bit + $offset}] $inst]
    }
  }
}
foreach entry $assembly {
  lassign $entry slot bit inst
  set pin [expr {32 * $slot + $bit}]
  set location [put_register $inst [expr {$assembly_ux - $flop_width}] [lindex $::slot_y $pin]]
  record assembly "wd_in\[$pin\]" $inst $location [slot_slice $pin $assembly_lx $assembly_ux]
}

# LANES
# Each lane holds a fixed band of 128 / LANES bank pins behind the assembly column, I in the lower
# half and Q in the upper. Its pipeline runs east in one column a stage, so bit b of every stage
# register lies in the row of band bit b. A 32-bit bus (a DFT sample, a cover coefficient) keeps
# I in bits 15:0 and Q in bits 31:16.
set lane_stages {
  select_phase 0 i
  sample 0 iq
  u_phase_iq.x1 1 i  u_phase_iq.y1 1 q  u_phase_iq.z1 1 i  u_phase_iq.negative1 1 q  u_phase_iq.quadrant1 1 q
  u_phase_iq.x2 2 i  u_phase_iq.y2 2 q  u_phase_iq.z2 2 i  u_phase_iq.negative2 2 q  u_phase_iq.quadrant2 2 q
  u_phase_iq.x3 3 i  u_phase_iq.y3 3 q  u_phase_iq.z3 3 i  u_phase_iq.negative3 3 q  u_phase_iq.quadrant3 3 q
  u_phase_iq.x4 4 i  u_phase_iq.y4 4 q  u_phase_iq.negative4 4 q  u_phase_iq.quadrant4 4 q
  u_phase_iq.i 5 i  u_phase_iq.q 5 q  gain 5 i
  cover_in_i 6 i  cover_in_q 6 q  coef 6 iq  amp 6 i
  u_cover_amp.cover_low_i 7 i  u_cover_amp.cover_high_i 7 i  u_cover_amp.cover_low_q 7 q
  u_cover_amp.cover_high_q 7 q  u_cover_amp.amp_cover1 7 q
  u_cover_amp.cover_round_i 8 i  u_cover_amp.cover_round_q 8 q  u_cover_amp.amp_cover2 8 q
  u_cover_amp.covered_i 9 i  u_cover_amp.covered_q 9 q  u_cover_amp.amp_cover3 9 q
  u_cover_amp.gain_low_i 10 i  u_cover_amp.gain_high_i 10 i
  u_cover_amp.gain_low_q 10 q  u_cover_amp.gain_high_q 10 q
  u_cover_amp.gain_round_i 11 i  u_cover_amp.gain_round_q 11 q
}
set lane_columns 12
set band_pins [expr {128 / $lanes}]
set half_pins [expr {$band_pins / 2}]
set lane_lx [expr {[$core_box xMin] + 2 * $dbu}]
set lane_ux [expr {$assembly_lx - $flop_width}]
set column_width [expr {($lane_ux - $lane_lx) / $lane_columns}]

for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach {name column half} $lane_stages {
    set column_lx [expr {$lane_lx + $column * $column_width}]
    set column_ux [expr {$column_lx + $column_width}]
    foreach entry [bus_bits "u_re_mapper.g_lane\[$lane\].$name"] {
      lassign $entry bit inst
      # The sample delay line is two-dimensional, one 32-bit word a stage.
      if {$name eq "sample"} {
        set column [expr {$bit / 32}]
        set column_lx [expr {$lane_lx + $column * $column_width}]
        set column_ux [expr {$column_lx + $column_width}]
        set bit [expr {$bit % 32}]
      }
      switch $half {
        i { set row_bit [expr {$bit % $half_pins}] }
        q { set row_bit [expr {$half_pins + $bit % $half_pins}] }
        iq { set row_bit [expr {($bit / 16) * $half_pins + $bit % 16}] }
      }
      set pin [expr {$lane * $band_pins + $row_bit}]
      set location [put_register $inst [expr {($column_lx + $column_ux) / 2}] [lindex $::slot_y $pin]]
      record lane$lane "wd_in\[$pin\] stage $column" $inst $location [slot_slice $pin $column_lx $column_ux]
    }
  }
}

# IFFT OUTPUT REGISTERS
# Each data bit sits at the east edge in the row of its port, which lies at the height of the bank
# pin rd_out of the same index. The tags and the valid bit go in the rows between the read and
# write pins, where their ports are.
set output_ux [expr {[$core_box xMax] - $site_width}]
set output_lx [expr {$output_ux - 3 * $flop_width}]
set read_pitch [expr {[pin_y $west_bank "rd_out\[1\]"] - [pin_y $west_bank "rd_out\[0\]"]}]
foreach entry [bus_bits u_bank_ctrl.ifft_data] {
  lassign $entry bit inst
  set y [pin_y $west_bank "rd_out\[$bit\]"]
  set location [put_register $inst [expr {$output_ux - $flop_width}] $y]
  record output "rd_out\[$bit\]" $inst $location \
    [list $output_lx [expr {$y - $read_pitch / 2}] $output_ux [expr {$y + $read_pitch / 2}]]
}
set gap_ly [expr {[pin_y $west_bank "rd_out\[127\]"] + $read_pitch}]
set gap_uy [expr {[pin_y $west_bank "wd_in\[0\]"] - $::pin_pitch}]
set tag_registers [lmap entry [bus_bits u_bank_ctrl.out_tag] {lindex $entry 1}]
set valid_register [$block findInst {u_bank_ctrl.out_valid$_DFF_P_}]
if {$valid_register ne "NULL"} {
  lappend tag_registers $valid_register
}
set y [expr {$gap_ly + $row_height / 2}]
foreach inst $tag_registers {
  set location [put_register $inst [expr {$output_ux - $flop_width}] $y]
  record output gap $inst $location [list $output_lx $gap_ly $output_ux $gap_uy]
  set y [expr {$y + $row_height}]
}

# READ CAPTURE REGISTERS
# Bit b of a bank's capture register stands beside the bank's pin face, in the row of its rd_out[b]
# pin, so that the read select takes each bit east at the height of its pin.
for {set bank 0} {$bank < 8} {incr bank} {
  set bank_inst [$block findInst "u_bank_ctrl.u_bank$bank.u_mem"]
  if {$bank_inst eq "NULL"} {
    utl::error FLW 924 "no instance u_bank_ctrl.u_bank$bank.u_mem"
  }
  set box [$bank_inst getBBox]
  # R0 banks face west and MY banks east.
  if {[$bank_inst getOrient] eq "MY"} {
    set capture_lx [expr {[$box xMax] + $halo}]
    set capture_ux [expr {$capture_lx + 3 * $flop_width}]
    set x [expr {$capture_lx + $flop_width / 2}]
  } else {
    set capture_ux [expr {[$box xMin] - $halo}]
    set capture_lx [expr {$capture_ux - 3 * $flop_width}]
    set x [expr {$capture_ux - $flop_width / 2}]
  }
  foreach entry [bus_bits u_bank_ctrl.pin_data] {
    lassign $entry index inst
    if {$index / 128 != $bank} {
      continue
    }
    set bit [expr {$index % 128}]
    set y [pin_y $bank_inst "rd_out\[$bit\]"]
    set location [put_register $inst $x $y]
    record read_capture "bank $bank rd_out\[$bit\]" $inst $location \
      [list $capture_lx [expr {$y - $read_pitch / 2}] $capture_ux [expr {$y + $read_pitch / 2}]]
  }
}

# OUTPUT FIFO
# The four FIFO entries and the skid register of each bit stand in the east channel, between the
# capture column of bank 7 and the output registers. Seven registers a bit would fill the rows of
# the rd_out band, so bit b of the FIFO takes the b-th of 128 equal bands over the bank's height.
set east_box [[$block findInst u_bank_ctrl.u_bank7.u_mem] getBBox]
set fifo_lx [expr {[$east_box xMax] + $halo + $flop_width}]
set fifo_ux [expr {$output_ux - 3 * $flop_width / 2}]
set fifo_pitch [expr {double([$east_box dy]) / 128}]
array unset fifo_bits
foreach entry [bus_bits u_bank_ctrl.skid_data] {
  lassign $entry bit inst
  lappend fifo_bits($bit) $inst
}
foreach entry [bus_bits u_bank_ctrl.fifo_data] {
  lassign $entry index inst
  lappend fifo_bits([expr {$index % 128}]) $inst
}
foreach bit [lsort -integer [array names fifo_bits]] {
  set band_ly [expr {[$east_box yMin] + $bit * $fifo_pitch}]
  set box [list $fifo_lx [row_of $band_ly] $fifo_ux [expr {[row_of [expr {$band_ly + $fifo_pitch - 1}]] + $row_height}]]
  set count [llength $fifo_bits($bit)]
  for {set step 0} {$step < $count} {incr step} {
    set inst [lindex $fifo_bits($bit) $step]
    set y [expr {$band_ly + ($step + 0.5) * $fifo_pitch / $count}]
    set location [put_register $inst [expr {($fifo_lx + $fifo_ux) / 2}] $y]
    record output_fifo "bit $bit" $inst $location $box
  }
}

# DFT OPERAND REGISTERS
# The two DFT buffers face each other across a channel, with read data on the same heights. The
# 256 read pins of a buffer span only 12 um, so the registers that load from the pins of either
# buffer take a band of rows for each sample, and the eight bands fill the channel's height in
# sample order. Every register loads from both buffers through a buffer select, so the words are
# interleaved across the channel: bit b of each x_r word (two at four lanes), of the half word of
# the sweep and of the x_0 samples stand side by side, and each read wire of either buffer only
# runs as far as that group. With one column for each word, every read wire crossed the whole
# channel to the farthest word, and 1,130 nets crossed its middle in the 23 um below the write
# rows, where M2, M4 and M6 give about 1,075 tracks after the routing reserve (global route left
# some 40 edges over capacity there). The rows are only half filled, because the buffer select in
# front of the registers belongs in the channel too.
lassign $dft_buffers dft_west dft_east
set channel_lx [expr {[[$dft_west getBBox] xMax] + $halo}]
set channel_ux [expr {[[$dft_east getBBox] xMin] - $halo}]
set channel_mid [expr {($channel_lx + $channel_ux) / 2}]
set stack_ly [row_of [expr {[[$dft_west getBBox] yMin] + $row_height - 1}]]
set stack_uy [row_of [[$dft_west getBBox] yMax]]

# Both buffers take the same word, so the 256 write-data wires cross the whole channel in the rows
# of the wd_in pins. The bands skip those rows, one row either side included, and leave them to the
# write select. The bands are as tall as lets all eight fit below and above those rows.
set write_ly [row_of [expr {[pin_y $dft_west "wd_in\[0\]"] - $row_height}]]
set write_uy [expr {[row_of [expr {[pin_y $dft_west "wd_in\[255\]"] + $row_height}]] + $row_height}]
set lower_rows [expr {($write_ly - $stack_ly) / $row_height}]
set upper_rows [expr {($stack_uy - $write_uy) / $row_height}]
for {set sample_rows [expr {($lower_rows + $upper_rows) / 8}]} {$sample_rows > 0} {incr sample_rows -1} {
  if {$lower_rows / $sample_rows + $upper_rows / $sample_rows >= 8} {
    break
  }
}
if {$sample_rows == 0} {
  utl::error FLW 925 "no room for eight operand bands beside the wd_in rows"
}
set lower_bands [expr {min(8, $lower_rows / $sample_rows)}]
set per_row [expr {(32 + $sample_rows - 1) / $sample_rows}]
set stream_words [expr {[llength [bus_bits u_dft_engine.u_operand.stream]] / 256}]
set operand_words [expr {$stream_words + 2}]
set group_width [expr {($channel_ux - $channel_lx) / $per_row}]
set operand_columns [list u_dft_engine.u_operand.stream 0 u_dft_engine.sweep_word $stream_words \
  u_dft_engine.u_operand.first [expr {$stream_words + 1}]]
foreach {bus first_column} $operand_columns {
  foreach entry [bus_bits $bus] {
    lassign $entry index inst
    set column [expr {$first_column + $index / 256}]
    set sample [expr {($index % 256) / 32}]
    set bit [expr {$index % 32}]
    if {$sample < $lower_bands} {
      set band_ly [expr {$stack_ly + $sample * $sample_rows * $row_height}]
    } else {
      set band_ly [expr {$write_uy + ($sample - $lower_bands) * $sample_rows * $row_height}]
    }
    set y [expr {$band_ly + ($bit % $sample_rows) * $row_height}]
    set lx [expr {$channel_lx + ($bit / $sample_rows) * $group_width}]
    set ux [expr {$lx + $group_width}]
    set x [expr {$lx + (2 * $column + 1) * $group_width / (2 * $operand_words)}]
    set x [expr {$x + ($bit % 2 ? 1 : -1) * $group_width / (8 * $operand_words)}]
    set location [put_register $inst $x $y]
    record dft_operand "[lindex [split $bus .] end] sample $sample" $inst $location \
      [list $lx $band_ly $ux [expr {$band_ly + $sample_rows * $row_height}]]
  }
}

# DFT LANES
# The butterfly lanes stand abreast in strips south of the DFT buffers, each lane as wide as half
# the buffer pair, so that a strip of more than two runs east beyond the buffers. Bit b of an I
# value lies in row b of its strip and bit b of a Q value in row 36 + b. Stage columns of a lane
# are as wide as their registers.
set dft_stages {
  u_twiddle.phase 0 i  u_twiddle.value 1 i  u_twiddle.product 2 i
  u_twiddle.factor_c 3 i  u_twiddle.factor_c_plus_d 3 q  u_twiddle.factor_d_minus_c 3 q
  first_i 3 i  first_q 3 q  other_i 3 i  other_q 3 q
  u_shared.low 4 i  u_shared.high 4 i  u_in_phase.low 4 i  u_in_phase.high 4 i
  u_quadrature.low 4 q  u_quadrature.high 4 q
  acc_i 5 i  acc_q 5 q
  sum_i 6 i  partner_sum_i 6 i  sum_q 6 q  partner_sum_q 6 q
}
set dft_operands {operand_a 16 i  operand_sum 17 i  first_a 16 i  operand_b 16 q  first_b 16 q}
set ::dft_half_rows 36
set dft_half_rows $::dft_half_rows
set strip_height [expr {2 * $dft_half_rows * $row_height}]
set ::column_weights {1 1 1 3 3 4 2}
set strips_uy [expr {[[$dft_west getBBox] yMin] - $halo}]
set strip_lx [expr {[$core_box xMin] + 2 * $dbu}]
set pair_width [expr {[[$dft_east getBBox] xMax] - $strip_lx}]
set strip_lanes [dict get $::floorplan dft_strip_lanes]
set strip_ux [expr {$strip_lx + $strip_lanes * $pair_width / 2}]
set dft_lanes [llength [lsort -unique [lmap key [array names ::registers "u_dft_engine.g_lane*"] {
  regsub {^u_dft_engine\.g_lane\[(\d+)\].*} $key {\1}
}]]]
set strips [dict get $::floorplan dft_strips]
if {$dft_lanes > $strips * $strip_lanes || $strip_ux > [$core_box xMax]} {
  utl::error FLW 927 "$dft_lanes DFT lanes do not fit $strips strips of $strip_lanes in the core"
}
set ::weight_sum [tcl::mathop::+ {*}$::column_weights]

proc lane_column {span column} {
  lassign $span span_lx span_ux
  set before [tcl::mathop::+ 0 {*}[lrange $::column_weights 0 [expr {$column - 1}]]]
  set lx [expr {$span_lx + $before * ($span_ux - $span_lx) / $::weight_sum}]
  list $lx [expr {$lx + [lindex $::column_weights $column] * ($span_ux - $span_lx) / $::weight_sum}]
}

proc strip_register {group slice inst lx ux strip_uy half bit} {
  set row_bit [expr {($half eq "q" ? $::dft_half_rows : 0) + $bit % $::dft_half_rows}]
  set y [expr {$strip_uy - ($row_bit + 1) * $::row_height}]
  set location [put_register $inst [expr {($lx + $ux) / 2}] $y]
  set row [row_of $y]
  record $group $slice $inst $location [list $lx $row $ux [expr {$row + $::row_height}]]
}

for {set lane 0} {$lane < $dft_lanes} {incr lane} {
  set position [expr {$lane % $strip_lanes}]
  set span [list [expr {$strip_lx + $position * $pair_width / 2}] [expr {$strip_lx + ($position + 1) * $pair_width / 2}]]
  set strip_uy [expr {$strips_uy - ($lane / $strip_lanes) * $strip_height}]
  foreach {name column half} $dft_stages {
    lassign [lane_column $span $column] lx ux
    foreach entry [bus_bits "u_dft_engine.g_lane\[$lane\].u_lane.$name"] {
      lassign $entry bit inst
      strip_register dft_lane$lane "bit $bit stage $column" $inst $lx $ux $strip_uy $half $bit
    }
  }
  lassign [lane_column $span 3] lx ux
  foreach {name width half} $dft_operands {
    foreach entry [bus_bits "u_dft_engine.u_operand.$name"] {
      lassign $entry index inst
      if {$index / $width == $lane} {
        strip_register dft_lane$lane "bit [expr {$index % $width}] stage 3" $inst $lx $ux $strip_uy $half [expr {$index % $width}]
      }
    }
  }
}
set strip_ly [expr {$strips_uy - $strips * $strip_height}]

# DFT OUTPUT BANKS
# The two output banks take a band of 32 rows below the lane strips, one row for each bit of a
# sample, across the strips' width. The four words that feed one wd_in bit stand in adjacent
# columns, so their select is short. Odd and even bits stand at either side of their column, because
# 32 registers above each other at one x took the horizontal tracks of their pins out of the wires
# that run west to the buffers (global route left edges over capacity at the columns).
set bank_column_width [expr {($strip_ux - $strip_lx) / 32}]
foreach entry [bus_bits u_dft_engine.bank] {
  lassign $entry index inst
  set bank [expr {$index / 512}]
  set sample [expr {($index % 512) / 32}]
  set bit [expr {$index % 32}]
  set column [expr {($sample % 8) * 4 + $bank * 2 + $sample / 8}]
  set lx [expr {$strip_lx + $column * $bank_column_width}]
  set ux [expr {$lx + $bank_column_width}]
  set y [expr {$strip_ly - ($bit + 1) * $row_height}]
  set location [put_register $inst [expr {$lx + ($bit % 2 ? 3 : 1) * ($ux - $lx) / 4}] $y]
  set row [row_of $y]
  record dft_bank "sample [expr {$sample % 8}] bit $bit" $inst $location [list $lx $row $ux [expr {$row + $row_height}]]
}

# DFT CORNER DENSITY
# The DFT lane strip and the capture channel are the most crowded corner of the core, and the
# placer filled them to 75% and 71% where the rest of the core stands below 60%. Partial blockages
# keep the strip at 55% and the channel at the 60% that its width was derived for.
set corner_caps [list \
  [list $strip_lx $strip_ly $strip_ux $strips_uy] 55 \
  [list $channel_lx [[$dft_west getBBox] yMin] $channel_ux [[$dft_west getBBox] yMax]] 60]
foreach {box cap} $corner_caps {
  create_blockage -region [lmap value $box {ord::dbu_to_microns $value}] -max_density $cap
}

# PLAN
# The slice report reads the plan back after any later stage.
set channel [open $::env(RESULTS_DIR)/slices.tsv w]
puts $channel [join {register group slice x y slice_lx slice_ly slice_ux slice_uy} "\t"]
puts $channel [join $::slice_plan "\n"]
close $channel
utl::info FLW 921 "[llength $::slice_plan] registers placed in slices, plan in $::env(RESULTS_DIR)/slices.tsv"
