# FLOORPLAN OF THE TALL-OUTLINE DERIVATIVE
# The merged-memory derivative's seven macros in a 1:1.6 outline (width to
# height), in one of two arrangements. In the bands (the plan), each engine is
# a band across the core, north to south:
#
#   +----------------------------------------------+  north edge
#   |  west  | window buffer 0 | model table 0 |    |
#   |  strip |   engine 0 channel             | east|
#   |        | window buffer 1 | model table 1 |strip|
#   |        |   engine 1 channel             |    |
#   |        | window buffer 2 | model table 2 |    |
#   |        |   engine 2 channel             |    |
#   |        |          report queue logic        |
#   |  clk   |  south pins  |  report RAM (MX)  |  report pins east
#   +----------------------------------------------+  south edge
#
# The window buffer faces the input unit in the west strip, the model table
# the solver in the east strip. The band macros are R0 with pins down, facing
# their channel. In the columns (the fallback), engines 0 and 1 are the
# merged-memory derivative's columns in the north half, and engine 2 is a
# column in the south-west, its model table at the south edge, with the south
# pins in the gap between it and the report RAM. The report RAM is MX with
# pins up, facing the queue's logic, in both.
source [file join [file dirname [info script]] common.tcl]

load_libraries
load_layout_libraries
read_verilog $flow_dir/synth/$design.v
link_design $design
read_constraints
set block [ord::get_db_block]

# MACROS BY QUERY
# Each role is found by its master and instance name; every macro of the
# netlist must have one.
set window_buffers [find_macros RM_IHPSG13_2P_256x16_c2_bm_bist {u_engine.*u_window_buffer}]
set model_tables [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist {u_engine.*u_model_table}]
set report_ram [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist {u_report_queue\.u_ram\.}]
set engines [llength $window_buffers]
if {$engines == 0 || [llength $model_tables] != $engines || [llength $report_ram] != 1} {
  error "macros by query: $engines window buffers, [llength $model_tables] model tables,\
    [llength $report_ram] report RAMs"
}
set report_ram [lindex $report_ram 0]
set placed_macros [concat $window_buffers $model_tables [list $report_ram]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed_macros} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# OUTLINE
# The die is fixed in the settings; the core lies inside its margins on the
# site and row grid.
set site [[lindex [[$block getDb] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
lassign $die_size die_width die_height
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {floor(($die_width - 2 * $core_x0) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_y0) / $row_height + 1e-6) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "outline: %d engines, core %.2f x %.2f um (%.3f:1), die %.2f x %.2f um" \
  $engines $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# PLACES
# Positions snap to sites and rows; a strip or gap is never narrower than asked.
proc snap_x {x {round round}} {
  global site_width
  expr {[tcl::mathfunc::$round [expr {$x / $site_width}]] * $site_width}
}

proc snap_row {y {round round}} {
  global core_y0 row_height
  expr {$core_y0 + [tcl::mathfunc::$round [expr {($y - $core_y0) / $row_height}]] * $row_height}
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc height_of {inst} { microns [[$inst getMaster] getHeight] }
proc width_of {inst} { microns [[$inst getMaster] getWidth] }

# Edge macros keep whole rows between them and the core edge.
set strip [expr {round($edge_strip / $row_height) * $row_height}]

# ENGINE COLUMNS
# Engines 0 and 1 as the merged-memory derivative's columns, centred in the
# north half: the model table R0 at the north edge strip, centred over its
# window buffer in MX, the buffers a gap apart. Engine 2 is the same column
# turned over at the south-west corner: its model table MX at the south edge
# strip and its window buffer R0 above it, both facing the channel between
# them.
proc place_column {engine table_y table_orientation buffer_y buffer_orientation buffer_x} {
  global window_buffers model_tables
  set buffer [lindex $window_buffers $engine]
  set table [lindex $model_tables $engine]
  foreach inst [list $buffer $table] {
    if {[engine_index $inst] != $engine} { error "[$inst getName] is not in engine $engine" }
  }
  set table_x [snap_x [expr {$buffer_x + ([width_of $buffer] - [width_of $table]) / 2.0}]]
  place_at $table $table_x $table_y $table_orientation
  place_at $buffer $buffer_x $buffer_y $buffer_orientation
  puts [format "column %d: model table at (%.2f, %.2f) %s, window buffer at (%.2f, %.2f) %s um" \
    $engine $table_x $table_y $table_orientation $buffer_x $buffer_y $buffer_orientation]
}

proc place_columns {} {
  global window_buffers model_tables core_x0 core_y0 core_y1 core_width strip table_channel column_gap
  set buffer_width [width_of [lindex $window_buffers 0]]
  set table_height [height_of [lindex $model_tables 0]]
  set buffer_height [height_of [lindex $window_buffers 0]]
  set north_width [expr {2 * $buffer_width + $column_gap}]
  set buffer_x [snap_x [expr {$core_x0 + ($core_width - $north_width) / 2.0}]]
  set table_y [expr {$core_y1 - $strip - $table_height}]
  set buffer_y [snap_row [expr {$table_y - $table_channel - $buffer_height}]]
  place_column 0 $table_y R0 $buffer_y MX $buffer_x
  place_column 1 $table_y R0 $buffer_y MX [snap_x [expr {$buffer_x + $buffer_width + $column_gap}] ceil]

  set table_y [expr {$core_y0 + $strip}]
  set buffer_y [snap_row [expr {$table_y + $table_height + $table_channel}] ceil]
  place_column 2 $table_y MX $buffer_y R0 $core_x0
}

if {$tall_arrangement eq "bands"} {
  # ENGINE BANDS
  # The macro row of a band has its pin edge, the bottom of both macros, on one
  # row boundary. The tallest macro of band 0 ends the edge strip below the
  # north edge; each band below starts the engine channel below the band before.
  set buffer_x [snap_x [expr {$core_x0 + $west_strip}] ceil]
  set row_height_of_band [expr {max([height_of [lindex $window_buffers 0]], [height_of [lindex $model_tables 0]])}]
  set band_bottom [snap_row [expr {$core_y1 - $strip - $row_height_of_band}] floor]
  for {set engine 0} {$engine < $engines} {incr engine} {
    set buffer [lindex $window_buffers $engine]
    set table [lindex $model_tables $engine]
    foreach inst [list $buffer $table] {
      if {[engine_index $inst] != $engine} { error "[$inst getName] is not in engine $engine" }
    }
    set table_x [snap_x [expr {$buffer_x + [width_of $buffer] + $band_macro_gap}] ceil]
    place_at $buffer $buffer_x $band_bottom R0
    place_at $table $table_x $band_bottom R0
    puts [format "band %d: window buffer at (%.2f, %.2f), model table at (%.2f, %.2f) um" \
      $engine $buffer_x $band_bottom $table_x $band_bottom]
    set band_bottom [snap_row [expr {$band_bottom - $table_channel - $row_height_of_band}] floor]
  }
  set east_strip [expr {$core_x1 - $table_x - [width_of $table]}]
  puts [format "strips: west %.2f um, east %.2f um" [expr {$buffer_x - $core_x0}] $east_strip]
} elseif {$tall_arrangement eq "columns"} {
  place_columns
} else {
  error "unknown arrangement $tall_arrangement"
}

# REPORT RAM
# South-east, MX with its pins up, the east channel from the core's east edge
# and the edge strip above the south edge.
set ram_x [snap_x [expr {$core_x1 - [width_of $report_ram] - $report_east_channel}] floor]
set ram_y [expr {$core_y0 + $strip}]
place_at $report_ram $ram_x $ram_y MX
puts [format "report RAM at (%.2f, %.2f) um" $ram_x $ram_y]

# HALOS AND KEEP-OUTS
# A halo on every side that faces the logic. The sides at the north and south
# edges face the edge strips, which stay free for the spares.
proc keep_out {x0 y0 x1 y1} {
  global core_x0 core_y0 core_x1 core_y1
  set x0 [expr {max($x0, $core_x0)}]
  set y0 [expr {max($y0, $core_y0)}]
  set x1 [expr {min($x1, $core_x1)}]
  set y1 [expr {min($y1, $core_y1)}]
  if {$x1 > $x0 && $y1 > $y0} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}

if {$tall_arrangement eq "bands"} {
  set north_macros [list [lindex $window_buffers 0] [lindex $model_tables 0]]
  set south_macros [list $report_ram]
} else {
  set north_macros [lrange $model_tables 0 1]
  set south_macros [list [lindex $model_tables 2] $report_ram]
}
foreach inst $placed_macros {
  set north [expr {$inst in $north_macros ? 0 : $macro_halo}]
  set south [expr {$inst in $south_macros ? 0 : $macro_halo}]
  set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $south $macro_halo $north]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  keep_out [expr {$x0 - $macro_halo}] $y0 $x0 $y1
  keep_out $x1 $y0 [expr {$x1 + $macro_halo}] $y1
  if {$south > 0} { keep_out [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] $y0 }
  if {$north > 0} { keep_out [expr {$x0 - $macro_halo}] $y1 [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}] }
}

# Edge strips stay free of logic until the spares are placed there.
foreach inst $north_macros {
  set box [$inst getBBox]
  keep_out [microns [$box xMin]] [microns [$box yMax]] [microns [$box xMax]] $core_y1
}
foreach inst $south_macros {
  set box [$inst getBBox]
  keep_out [microns [$box xMin]] $core_y0 [microns [$box xMax]] [microns [$box yMin]]
}

# Gap between the north columns
# As in the merged-memory derivative, the routes between the engines and the
# solver pass the gap between the window buffers, and its cells are held to
# a partial density there and at its mouths.
if {$tall_arrangement eq "columns"} {
  set left [[lindex $window_buffers 0] getBBox]
  set right [[lindex $window_buffers 1] getBBox]
  create_blockage -max_density $column_gap_density -region [list \
    [expr {[microns [$left xMax]] + $macro_halo}] [expr {[microns [$left yMin]] - $column_gap_mouth}] \
    [expr {[microns [$right xMin]] - $macro_halo}] [expr {[microns [$left yMax]] + $column_gap_mouth}]]

  # The routes from both engine channels turn into the gap above the buffers'
  # corners, so the mouth is as wide again on each side there.
  create_blockage -max_density $column_gap_density -region [list \
    [expr {[microns [$left xMax]] - $column_gap_mouth}] [expr {[microns [$left yMax]] + $macro_halo}] \
    [expr {[microns [$right xMin]] + $column_gap_mouth}] [expr {[microns [$left yMax]] + $column_gap_mouth}]]
}

# Corners of the band rows
# The routes from an engine channel turn into the strips at the pin edge's
# ends, where global routing still overflowed by a track beside band 1's
# model table. As at the mouths of the merged-memory derivative's buffer gaps,
# cells are held to a partial density around those corners, in global
# placement only.
if {$tall_arrangement eq "bands"} {
  foreach buffer $window_buffers table $model_tables {
    set y [microns [[$table getBBox] yMin]]
    set x [microns [[$table getBBox] xMax]]
    create_blockage -max_density $corner_density -region [list \
      [expr {$x - $corner_mouth}] [expr {$y - $corner_mouth}] [expr {$x + $macro_halo + $corner_mouth}] [expr {$y + $corner_mouth}]]
    set x [microns [[$buffer getBBox] xMin]]
    create_blockage -max_density $corner_density -region [list \
      [expr {max($x - $macro_halo - $corner_mouth, $core_x0)}] [expr {$y - $corner_mouth}] [expr {$x + $corner_mouth}] [expr {$y + $corner_mouth}]]
  }
}

# Gaps within the band rows
# The macros block Metal1 to Metal4, and the 3.9 um between a band's window
# buffer and model table held a few vertical tracks, which global routing took
# for a way across the band row and overflowed along the whole gap. The gaps
# are closed to routing below Metal5.
set tech [[ord::get_db] getTech]
foreach buffer $window_buffers table $model_tables {
  if {$tall_arrangement ne "bands"} break
  set x0 [[$buffer getBBox] xMax]
  set x1 [[$table getBBox] xMin]
  set y0 [expr {min([[$buffer getBBox] yMin], [[$table getBBox] yMin])}]
  set y1 [expr {max([[$buffer getBBox] yMax], [[$table getBBox] yMax])}]
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
}

# Rows under the macros go, so that no rail runs across them.
cut_rows -row_min_width 10

# PINS
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# Echo link on the west edge, centred.
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
set_io_pin_constraint -pin_names [port_names {echo_valid echo_data[*] echo_ready}] \
  -region [format "left:%.2f-%.2f" [expr {$core_middle - $echo_pin_span / 2.0}] [expr {$core_middle + $echo_pin_span / 2.0}]]

# Report link and host clock on the east edge beside the report RAM's pin
# edge, within the report channel above it.
set ram_top [microns [[$report_ram getBBox] yMax]]
set_io_pin_constraint -pin_names [port_names {host_clk host_rst_n rpt_valid rpt_data[*] rpt_ready}] \
  -region [format "right:%.2f-%.2f" [expr {$ram_top + $macro_halo}] [expr {$ram_top - $macro_halo + $report_channel}]]

# In the bands, clk at the foot of the west strip, and reset and scan west of
# the report RAM. In the columns, all of them in the gap between engine 2's
# column and the report RAM.
set south_x1 [expr {$ram_x - $macro_halo}]
if {$tall_arrangement eq "bands"} {
  set strip_middle [expr {($core_x0 + $buffer_x - $macro_halo) / 2.0}]
  set_io_pin_constraint -pin_names [port_names clk] \
    -region [format "bottom:%.2f-%.2f" [expr {$strip_middle - $clock_pin_span / 2.0}] [expr {$strip_middle + $clock_pin_span / 2.0}]]
  set_io_pin_constraint -pin_names [port_names {rst_n scan_en scan_mode scan_in[*] scan_out[*]}] \
    -region [format "bottom:%.2f-%.2f" [expr {$south_x1 - $south_pin_span}] $south_x1]
} else {
  set south_x0 [expr {[microns [[[lindex $window_buffers 2] getBBox] xMax]] + $macro_halo}]
  set_io_pin_constraint -pin_names [port_names {clk rst_n scan_en scan_mode scan_in[*] scan_out[*]}] \
    -region [format "bottom:%.2f-%.2f" $south_x0 $south_x1]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_stage 1_floorplan
