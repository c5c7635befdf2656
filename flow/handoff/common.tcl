source [file join [file dirname [info script]] .. settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)

# CORNERS
# The fast SRAM views are characterized at -55 C, the cells at -40 C.
set corner_cells {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set corner_macros {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

proc load_corner {corner} {
  global kit macro_masters corner_cells corner_macros
  read_liberty $kit/sg13g2_stdcell/lib/[dict get $corner_cells $corner].lib
  foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[dict get $corner_macros $corner].lib
  }
}

# PORT GROUPS
# Groups marked bounded are held by set_max_delay -ignore_clock_latency in the
# functional constraints, which no Liberty arc can carry. They are compared at
# their clock-relative budget, with the bound taken off.
set port_groups {
  echo_in    input  timed   {echo_valid echo_data[*]}
  rpt_ready  input  timed   {rpt_ready}
  echo_ready output timed   {echo_ready}
  report     output timed   {rpt_valid rpt_data[*]}
  resets     input  bounded {rst_n host_rst_n}
  scan_in    input  bounded {scan_in[*]}
  scan_out   output bounded {scan_out[*]}
}

proc group_checks {kind} {
  expr {$kind eq "timed" ? {setup hold} : {setup}}
}

# Worst slack of the group's port paths, or an empty string where none is
# constrained.
proc group_slack {direction patterns check} {
  set ports [get_ports $patterns]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# SDC LINES
# write_sdc breaks long commands over lines ending in a backslash.
proc sdc_commands {file} {
  set channel [open $file]
  set commands {}
  set command ""
  while {[gets $channel line] >= 0} {
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1]
      continue
    }
    append command $line
    if {[string trim $command] ne "" && [string index [string trim $command] 0] ne "#"} {
      lappend commands [string trim $command]
    }
    set command ""
  }
  close $channel
  return $commands
}
