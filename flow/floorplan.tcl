source [file join [file dirname [info script]] common.tcl]

load_libraries
load_layout_libraries
read_verilog $flow_dir/synth/$design.v
link_design $design
read_constraints
set block [ord::get_db_block]

# MACROS BY ROLE
# The merged-memory derivative keeps each engine's value and slope in one model
# table and both words of a report in one RAM, which takes the place of the
# lower report RAM. Tables lists every macro on the north edge.
set merged [expr {[info exists merged_memories] && $merged_memories}]
set buffer_master RM_IHPSG13_2P_256x16_c2_bm_bist
set window_buffers [find_macros $buffer_master {u_engine.*u_window_buffer}]
set engines [llength $window_buffers]
if {$merged} {
  set tables [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist {u_engine.*u_model_table}]
  set ram_low [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist {u_report_queue\.u_ram\.}]
  set ram_high {}
  if {$engines == 0 || [llength $tables] != $engines || [llength $ram_low] != 1} {
    error "macros by role: $engines window buffers, [llength $tables] model tables, [llength $ram_low] report RAMs"
  }
} else {
  set table_master RM_IHPSG13_1P_256x16_c2_bm_bist
  set report_master RM_IHPSG13_2P_256x32_c2_bm_bist
  set value_tables [find_macros $table_master {u_engine.*u_value_table}]
  set slope_tables [find_macros $table_master {u_engine.*u_slope_table}]
  set ram_low [find_macros $report_master {u_ram_low}]
  set ram_high [find_macros $report_master {u_ram_high}]
  if {$engines == 0 || [llength $value_tables] != $engines || [llength $slope_tables] != $engines
      || [llength $ram_low] != 1 || [llength $ram_high] != 1} {
    error "macros by role: $engines window buffers, [llength $value_tables] value tables,\
      [llength $slope_tables] slope tables, [llength $ram_low] + [llength $ram_high] report RAMs"
  }
  set tables [concat $value_tables $slope_tables]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch [concat $tables $window_buffers $ram_low $ram_high] $inst] < 0} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# OUTLINE
# The core holds the routed cells and the macros at the planned utilization.
# Routed cell area follows the plan, scaled for engines beyond three, unless
# the netlist with its scan flops is larger than planned. Then it grows from
# the netlist as the plan grows from synthesis to the routed layout.
set macro_area 0.0
set netlist_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_swaps [$master getName]]} {
    set master [$db findMaster [dict get $scan_swaps [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set netlist_area [expr {$netlist_area + $area}]
  }
}
set planned [expr {$routed_cell_area * (1.0 + ($engines - 3) * $engine_cell_share)}]
set grown [expr {$netlist_area * $routed_cell_area / $planned_cell_area}]
set cell_area [expr {max($planned, $grown)}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "outline: netlist cells with scan %.0f um2, routed cells planned %.0f um2, grown from the netlist %.0f um2" \
  $netlist_area $planned $grown]

set site [[lindex [[$block getDb] getLibs] 0] findSite CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]

# The core corner lies on the site and row grid of the die.
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]

# A fixed outline replaces the estimate, with the core inside its margins.
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_height [expr {floor(($die_height - 2 * $core_y0) / $row_height + 1e-6) * $row_height}]
  set core_width [expr {floor(($die_width - 2 * $core_x0) / $site_width + 1e-6) * $site_width}]
}
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
puts [format "outline: %d engines, macros %.0f um2, cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $engines $macro_area $cell_area $core_width $core_height $die_x1 $die_y1]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# MACRO PLACEMENT
# Edge macros keep whole rows between them and the core edge, so the strip is
# rounded to rows. Positions snap to sites and rows.
set strip [expr {round($edge_strip / $row_height) * $row_height}]

proc snap_x {x {round round}} {
  global site_width
  expr {[tcl::mathfunc::$round [expr {$x / $site_width}]] * $site_width}
}

proc snap_row {y} {
  global core_y0 row_height
  expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc height_of {inst} { microns [[$inst getMaster] getHeight] }
proc width_of {inst} { microns [[$inst getMaster] getWidth] }

set table_top [expr {$core_y1 - $strip}]
if {!$merged} {
  # Engine tiles, centred in the north band
  # The two tables of a tile stand table_gap apart, rounded up to the site grid.
  # Their wells and buried n-layers reach the macro edges, and the kit asks for
  # 3.2 um of p-well between buried n-layers of different nets (NBL.c). The
  # 0.32 um that the site grid alone left failed NBL.c, NBL.d and NW.b1.
  set table_gap 3.2
  set band_width [expr {$engines * $tile_width + ($engines - 1) * $tile_gap}]
  set band_x0 [expr {$core_x0 + ($core_width - $band_width) / 2.0}]
  for {set engine 0} {$engine < $engines} {incr engine} {
    set value [lindex $value_tables $engine]
    set slope [lindex $slope_tables $engine]
    set buffer [lindex $window_buffers $engine]
    foreach inst [list $value $slope $buffer] {
      if {[engine_index $inst] != $engine} { error "[$inst getName] is not in engine $engine" }
    }
    set tile_x0 [snap_x [expr {$band_x0 + $engine * ($tile_width + $tile_gap)}]]
    set table_y [expr {$table_top - [height_of $value]}]
    place_at $value $tile_x0 $table_y R0
    place_at $slope [snap_x [expr {$tile_x0 + [width_of $value] + $table_gap}] ceil] $table_y R0

    set buffer_top [expr {$table_y - $table_channel}]
    set buffer_x [snap_x [expr {$tile_x0 + ($tile_width - [width_of $buffer]) / 2.0}]]
    place_at $buffer $buffer_x [snap_row [expr {$buffer_top - [height_of $buffer]}]] MX
  }
} else {
  # Engine columns, centred in the north band
  # Each model table stands over its window buffer, centred on it. The gaps
  # between the window buffers, west to east, carry every route between the
  # engines and the solver, so they set the pitch.
  if {[llength $window_buffer_gaps] != $engines - 1} {
    error "[llength $window_buffer_gaps] window buffer gaps given for $engines engines"
  }
  # A gap is rounded up to the site grid, so it is never narrower than asked.
  set buffer_width [width_of [lindex $window_buffers 0]]
  set band_width [expr {$engines * $buffer_width + [tcl::mathop::+ 0.0 {*}$window_buffer_gaps]}]
  set buffer_x [snap_x [expr {$core_x0 + ($core_width - $band_width) / 2.0}]]
  for {set engine 0} {$engine < $engines} {incr engine} {
    set table [lindex $tables $engine]
    set buffer [lindex $window_buffers $engine]
    foreach inst [list $table $buffer] {
      if {[engine_index $inst] != $engine} { error "[$inst getName] is not in engine $engine" }
    }
    if {$engine > 0} {
      set buffer_x [snap_x [expr {$buffer_x + $buffer_width + [lindex $window_buffer_gaps $engine-1]}] ceil]
    }
    set table_y [expr {$table_top - [height_of $table]}]
    place_at $table [snap_x [expr {$buffer_x + ([width_of $buffer] - [width_of $table]) / 2.0}]] $table_y R0

    set buffer_top [expr {$table_y - $table_channel}]
    place_at $buffer $buffer_x [snap_row [expr {$buffer_top - [height_of $buffer]}]] MX
  }
}

# Report queue, south-east, pins facing across its channel
set ram_low [lindex $ram_low 0]
set ram_high [lindex $ram_high 0]
set ram_x [snap_x [expr {$core_x1 - [width_of $ram_low] - $report_east_channel}]]
if {$ram_x + [width_of $ram_low] > $core_x1} { set ram_x [expr {$ram_x - $site_width}] }
set ram_low_y [expr {$core_y0 + $strip}]
place_at $ram_low $ram_x $ram_low_y MX
if {!$merged} {
  set ram_high_y [snap_row [expr {$ram_low_y + [height_of $ram_low] + $report_channel}]]
  place_at $ram_high $ram_x $ram_high_y R0
}

# HALOS AND KEEP-OUTS
# A halo on every side that faces the logic. The side toward the core edge has
# none, because the edge strip carries spare rows right up to the macro.
foreach inst [concat $tables $ram_low] {
  set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo $macro_halo 0]
}
foreach inst [concat $window_buffers $ram_high] {
  set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
}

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

foreach inst [concat $tables $window_buffers $ram_low $ram_high] {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set edge_side [expr {[lsearch $tables $inst] >= 0 ? "north"
                       : ($inst eq $ram_low ? "south" : "none")}]
  keep_out [expr {$x0 - $macro_halo}] $y0 $x0 $y1
  keep_out $x1 $y0 [expr {$x1 + $macro_halo}] $y1
  if {$edge_side ne "south"} {
    keep_out [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] $y0
  }
  if {$edge_side ne "north"} {
    keep_out [expr {$x0 - $macro_halo}] $y1 [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
  }
}

# Window buffer channels
# The routes between the engines and the solver pass north and south between
# the window buffers. Filled with logic, the channels overflowed at both ends
# in global routing, so their cells are held to a partial density there.
set channel_density 30           ;# percent
set channel_mouth 60.0           ;# um beyond the buffers at both ends
set by_x [lsort -real -index 0 [lmap inst $window_buffers { list [microns [[$inst getBBox] xMin]] $inst }]]
for {set i 1} {$i < [llength $by_x]} {incr i} {
  set left [[lindex $by_x [expr {$i - 1}] 1] getBBox]
  set right [[lindex $by_x $i 1] getBBox]
  create_blockage -max_density $channel_density -region [list \
    [expr {[microns [$left xMax]] + $macro_halo}] [expr {[microns [$left yMin]] - $channel_mouth}] \
    [expr {[microns [$right xMin]] - $macro_halo}] [expr {[microns [$left yMax]] + $channel_mouth}]]

  # The routes from both engine channels turn into the gap above the buffers'
  # corners, where the horizontal layers still overflowed, so the mouth is as
  # wide again on each side there.
  create_blockage -max_density $channel_density -region [list \
    [expr {[microns [$left xMax]] - $channel_mouth}] [expr {[microns [$left yMax]] + $macro_halo}] \
    [expr {[microns [$right xMin]] + $channel_mouth}] [expr {[microns [$left yMax]] + $channel_mouth}]]
}

# Edge strips stay free of logic until the spares are placed there.
foreach inst $tables {
  set box [$inst getBBox]
  keep_out [microns [$box xMin]] [microns [$box yMax]] [microns [$box xMax]] $core_y1
}
set box [$ram_low getBBox]
keep_out [microns [$box xMin]] $core_y0 [microns [$box xMax]] [microns [$box yMin]]

# Rows under the macros go, so that no rail runs across them.
cut_rows -row_min_width 10

# PINS
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
set echo_region [format "left:%.2f-%.2f" [expr {$core_middle - $echo_pin_span / 2.0}] [expr {$core_middle + $echo_pin_span / 2.0}]]
set_io_pin_constraint -pin_names [port_names {echo_valid echo_data[*] echo_ready}] -region $echo_region

# With one report RAM the link leaves beside its pin edge, in the span that
# the channel between the two halves gives otherwise.
set low_top [expr {[microns [[$ram_low getBBox] yMax]] + $macro_halo}]
if {$merged} {
  set high_bottom [expr {$low_top - 2 * $macro_halo + $report_channel}]
} else {
  set high_bottom [expr {[microns [[$ram_high getBBox] yMin]] - $macro_halo}]
}
set report_region [format "right:%.2f-%.2f" $low_top $high_bottom]
set_io_pin_constraint -pin_names [port_names {host_clk host_rst_n rpt_valid rpt_data[*] rpt_ready}] -region $report_region

set south_x1 [expr {$ram_x - $macro_halo}]
set south_x0 [expr {$south_x1 - 300.0}]
set south_region [format "bottom:%.2f-%.2f" $south_x0 $south_x1]
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_en scan_mode scan_in[*] scan_out[*]}] -region $south_region

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_stage 1_floorplan
