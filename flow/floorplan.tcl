set platform $::env(FLOW_HOME)/platforms/asap7
set build build/rate_est

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_128x64.lef
foreach name {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_verilog $build/1_synth.v
link_design rate_est

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set bank_height 42.0

# cell and macro area, for the utilization of the frozen outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set aspect 1.5
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]

# outline frozen at RTL freeze, where synthesis gave 52% utilization at an aspect of 1.5
set die_width 150.174
set die_height [expr {$aspect * $die_width}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# names keep the netlist's escapes (g_bank\[0\]), hence the optional backslashes below

# index banks: two rows along the north and south core edges, from the port strip east
# each bank is a pair facing across its register channel, and neighbouring pairs abut back to back
set strip_width 15.0
set channel_width 5.0
set bank_x0 [expr {$core_x0 + ceil($strip_width / $site_width) * $site_width}]
set bank_pitch [expr {ceil((2 * 8.36 + $channel_width) / $site_width) * $site_width}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]
      || ![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_sram_half(\d)} [$inst getName] -> bank half]} {
    continue
  }
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set x [expr {$bank_x0 + ($bank % 4) * $bank_pitch}]
  if {$half == 1} {
    set x [expr {$x + floor(($bank_pitch - $width) / $site_width) * $site_width}]
  }
  if {$bank < 4} {
    set y [expr {floor(($core_y1 - $bank_height) / 0.048) * 0.048}]
    set orientation [expr {$half == 0 ? "MY" : "R0"}]
  } else {
    set y $core_y0
    set orientation [expr {$half == 0 ? "R180" : "MX"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# cost tables: stacked on the east core edge, centred on the band, table 0 at the north end
set tables {}
foreach inst [$block getInsts] {
  if {[regexp {u_cost\.g_table\\?\[(\d+)\\?\]\.u_table} [$inst getName] -> table]} {
    lappend tables [list $table $inst]
  }
}
set table_height 21.6
set table_width 16.72
set table_x [expr {$core_x1 - ceil($table_width / $site_width) * $site_width}]

# abutted tables left the read-data wire of one table's lowest pin too close to the table below
# (M4 spacing at detailed route), so the stack keeps four rows between tables
set table_pitch [expr {$table_height + 4 * $row_height}]
set stack_top [expr {($core_y0 + $core_y1 + [llength $tables] * $table_pitch) / 2}]
foreach entry [lsort -integer -index 0 $tables] {
  lassign $entry table inst
  set y [expr {$stack_top - ($table + 1) * $table_pitch}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $table_x $y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-6s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# taps and end caps; a 0.5 um halo keeps about 4 um of rows in every bank channel
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 0.5
set ::env(MACRO_ROWS_HALO_Y) 0.5
source $platform/openRoad/tapcell.tcl

# rows too short for a useful cell are blocked
set min_row_width 2.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $min_row_width * $dbu} {
    puts "blocking short row [$row getName]"
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# port strip: port registers and skid buffers only, held at a lower density so that the pins can enter
set strip [create_blockage -region [list $core_x0 $core_y0 $bank_x0 $core_y1] -max_density 50]

# pins in the committed order
set channel [open flow/pin_order.txt]
set west {}
set north {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line side port width
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend $side [expr {$width == 1 ? $port : "$port\[$bit\]"}]
  }
}
close $channel

# west edge: evenly over the core height, M4 and M6 in turn, each on its own track grid
set pitch [expr {$core_height / [llength $west]}]
set index 0
foreach pin $west {
  if {$index % 2 == 0} {
    lassign {M4 0.012 0.048 0.024} layer offset track width
  } else {
    lassign {M6 0.016 0.064 0.032} layer offset track width
  }
  set y [expr {$core_y0 + ($index + 0.5) * $pitch}]
  set y [expr {$offset + round(($y - $offset) / $track) * $track}]
  place_pin -pin_name $pin -layer $layer -location [list 0.2 $y] -pin_size [list 0.4 $width] -force_to_die_boundary
  incr index
}

# north edge: clk at the middle, the rest to its east every ninth M5 track
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set x [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
foreach pin $north {
  place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_top - 0.2}]] -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + 9 * 0.048}]
}

# one tie cell per load
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

write_db $build/2_floorplan.odb
