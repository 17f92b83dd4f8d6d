# ------------------------------------------------------------------
# judge.tcl  Flat chip timing for one mode and corner
# ------------------------------------------------------------------

source $::env(JUDGE_JOB)

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted [json_string $item]
  }
  return "\[[join $quoted {, }]\]"
}

proc json_number {value} {
  if {![string is double -strict $value] || [sta::is_nan $value]
      || [string match -nocase *inf* $value]} {
    return null
  }
  return [format %.4f $value]
}

# First instance below the top whose subtree holds the pin or instance.
# A divider escaped inside a name does not split it.
proc owner {name} {
  regexp {^((?:[^/\\]|\\.)*)} $name -> first
  return $first
}

proc has_load {pin} {
  set net [$pin net]
  if {$net == "NULL"} {
    return 0
  }
  set found 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] || ([$other is_top_level_port] && [$other is_driver] == 0)} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# Register and memory pins grouped by the top-level instance they sit in.
proc pins_by_owner {pins} {
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [owner [get_full_name $pin]] $pin
  }
  return $groups
}

# Inter-partition setup (max) and hold (min) ends with negative slack
# into one partition, from one search for both.
proc crossing_ends {to from} {
  set rows [dict create max {} min {}]
  if {$to == {} || $from == {}} {
    return $rows
  }
  set ends [find_timing_paths -from $from -to $to -path_delay min_max \
              -group_path_count 10000000 -endpoint_path_count 1 \
              -slack_max 0.0]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack >= 0.0} {
      continue
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    dict lappend rows [$path_end min_max] "{\"endpoint\": [json_string $end],\
      \"startpoint\": [json_string $start],\
      \"from\": [json_string [owner $start]],\
      \"to\": [json_string [owner $end]],\
      \"slack_ps\": [json_number $slack]}"
  }
  return $rows
}

set started [clock milliseconds]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set single_view_libs {}
foreach file [concat $corner_liberty $single_view_liberty] {
  set before [get_libs -quiet *]
  read_liberty $file
  foreach lib [get_libs -quiet *] {
    if {[lsearch -exact $before $lib] < 0 && [lsearch -exact $single_view_liberty $file] >= 0} {
      lappend single_view_libs [get_name $lib]
    }
  }
}
set_cmd_units -time ps -capacitance fF

# ------------------------------------------------------------------
# Netlists and link
# ------------------------------------------------------------------

foreach file $netlists {
  read_verilog $file
}
link_design $design

# Taps, end caps, fill and decaps (physical_patterns) have no Liberty and
# no signal pins.
set black_boxes {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] != "NULL"} {
    continue
  }
  set physical 0
  foreach pattern $physical_patterns {
    if {[string match $pattern [get_name [$instance cell]]]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend black_boxes [get_full_name $instance]
  }
}
$iterator finish
if {$black_boxes != {}} {
  error "judge: [llength $black_boxes] instances have no Liberty cell, first [lindex $black_boxes 0]"
}

set partitions [dict create]
set top_children {}
set iterator [[sta::top_instance] child_iterator]
while {[$iterator has_next]} {
  lappend top_children [$iterator next]
}
$iterator finish
foreach instance $top_children {
  set master [get_name [$instance cell]]
  if {![$instance is_leaf] && [dict exists $partition_spef $master]} {
    dict set partitions [get_full_name $instance] $master
  }
}
dict for {master spef} $partition_spef {
  if {[lsearch -exact [dict values $partitions] $master] < 0} {
    error "judge: no instance of partition $master in $design"
  }
}

set open_ports {}
dict for {instance master} $partitions {
  set pins [[sta::find_instance $instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin net] == "NULL"} {
      lappend open_ports [get_full_name $pin]
    }
  }
  $pins finish
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Each SPEF is read once. A second read_spef -path adds to the
# capacitance of the nets it had already annotated.
read_spef $top_spef
dict for {instance master} $partitions {
  read_spef -path $instance [dict get $partition_spef $master]
}

with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set partial {}
set section none
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $section != "none"} {
    set pin [sta::find_pin $name]
    if {$pin == "NULL"} {
      error "judge: annotation report names an unknown pin $name"
    }
    # A driver with no load, such as an unused memory output bit, is
    # left out of the extracted SPEF.
    if {![$pin is_top_level_port] && ![has_load $pin]} {
      continue
    }
    lappend $section $name
  } elseif {[string trim $line] != {}} {
    error "judge: unparsed annotation line: $line"
  }
}

# ------------------------------------------------------------------
# Constraints and derates
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

if {[get_clocks -quiet $root_clock] == {}} {
  error "judge: mode $mode has no clock $root_clock"
}
set root_net_object [get_nets -quiet $root_net]
if {$root_net_object == {}} {
  error "judge: no root net $root_net in $design"
}

# Searching once before any pin property is read avoids a crash of the
# property lookup on an untimed graph.
sta::find_timing_cmd 1

# ------------------------------------------------------------------
# Leaf arrivals
# ------------------------------------------------------------------

set leaf_rows {}
set top_rows {}
set unclocked {}
set top_unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set arrivals [dict create]
  foreach vertex [sta::Pin_vertices $pin] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ \^max (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock sense]} {
        continue
      }
      set clock_object [get_clocks $clock]
      set edge [lindex [$clock_object waveform] [expr {$sense == "v"}]]
      set arrival [expr {[get_property $path arrival] - $edge * 1e12}]
      if {![dict exists $arrivals $clock] || $arrival > [dict get $arrivals $clock]} {
        dict set arrivals $clock $arrival
      }
    }
    $paths finish
  }
  set leaf [dict exists $partitions [owner $name]]
  if {[dict size $arrivals] == 0} {
    if {$leaf} {
      lappend unclocked $name
    } else {
      lappend top_unclocked $name
    }
    continue
  }
  if {[dict exists $arrivals $root_clock]} {
    set clock $root_clock
  } elseif {[dict size $arrivals] == 1 || !$leaf} {
    set clock [lindex [dict keys $arrivals] 0]
    if {$leaf && ![[get_clocks $clock] is_generated]} {
      error "judge: $name is clocked by $clock, not by $root_clock or a generated clock"
    }
  } else {
    error "judge: $name has clocks [dict keys $arrivals] and none is $root_clock"
  }
  set row "{\"pin\": [json_string $name], \"clock\": [json_string $clock],\
    \"arrival_ps\": [json_number [dict get $arrivals $clock]]}"
  if {$leaf} {
    lappend leaf_rows $row
  } else {
    lappend top_rows $row
  }
}

# ------------------------------------------------------------------
# Port reference registers
# ------------------------------------------------------------------

# at_mean_arrival picks the reference pin while the SDC is read and keeps
# no record of it, so the pins are read back from the constraints as the
# timer holds them.
set constraints_file [string map {.raw.json .constraints.sdc} $out]
write_sdc -no_timestamp $constraints_file
set stream [open $constraints_file]
set constraints [read $stream]
close $stream

set reference_ports [dict create]
set reference_objects [dict create]
foreach line [split $constraints \n] {
  if {[string first -reference_pin $line] < 0} {
    continue
  }
  if {![regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[(get_pins|get_ports) \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
          $line -> direction clock_pattern getter pattern port]} {
    error "judge: unparsed reference pin line in $constraints_file: $line"
  }
  set objects [$getter $pattern]
  if {[llength $objects] != 1} {
    error "judge: reference pin $pattern in $constraints_file matches [llength $objects] pins"
  }
  set name [get_full_name [lindex $objects 0]]
  set clock [get_name [get_clocks $clock_pattern]]
  dict set reference_objects $name [lindex $objects 0]
  dict set reference_ports [list $name $clock] $direction $port 1
}

set reference_rows {}
foreach key [lsort [dict keys $reference_ports]] {
  lassign $key name clock
  set waveform [[get_clocks $clock] waveform]
  set arrivals [dict create]
  foreach vertex [sta::Pin_vertices [dict get $reference_objects $name]] {
    foreach side {max min} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ \S+ \^(?:max|min) (\S+) ([\^v]) \(clock prop\)} [$path tag] -> path_clock sense]
            || $path_clock != $clock} {
          continue
        }
        set edge [lindex $waveform [expr {$sense == "v"}]]
        set arrival [expr {[get_property $path arrival] - $edge * 1e12}]
        if {![dict exists $arrivals $side]} {
          dict set arrivals $side $arrival
        } else {
          dict set arrivals $side [tcl::mathfunc::$side [dict get $arrivals $side] $arrival]
        }
      }
      $paths finish
    }
  }
  if {[dict size $arrivals] != 2} {
    error "judge: reference pin $name of the port delays has no $clock arrival"
  }
  set counts {}
  foreach direction {input output} {
    lappend counts [expr {[dict exists $reference_ports $key $direction]
                          ? [dict size [dict get $reference_ports $key $direction]] : 0}]
  }
  lappend reference_rows "{\"pin\": [json_string $name], \"clock\": [json_string $clock],\
    \"inputs\": [lindex $counts 0], \"outputs\": [lindex $counts 1],\
    \"late_ps\": [json_number [dict get $arrivals max]],\
    \"early_ps\": [json_number [dict get $arrivals min]]}"
}

# ------------------------------------------------------------------
# Inter-partition setup and hold
# ------------------------------------------------------------------

set clock_pins [pins_by_owner [all_registers -clock_pins]]
set data_pins [pins_by_owner [all_registers -data_pins]]
set setup_rows {}
set hold_rows {}
dict for {instance master} $partitions {
  set from {}
  dict for {other pins} $clock_pins {
    if {$other != $instance && [dict exists $partitions $other]} {
      set from [concat $from $pins]
    }
  }
  set to {}
  if {[dict exists $data_pins $instance]} {
    set to [dict get $data_pins $instance]
  }
  set ends [crossing_ends $to $from]
  set setup_rows [concat $setup_rows [dict get $ends max]]
  set hold_rows [concat $hold_rows [dict get $ends min]]
}

# ------------------------------------------------------------------
# Chip slack
# ------------------------------------------------------------------

set wns_setup [worst_slack -max]
set tns_setup [total_negative_slack -max]
set wns_hold [worst_slack -min]
set tns_hold [total_negative_slack -min]

# ------------------------------------------------------------------
# Trunk nets and electrical checks
# ------------------------------------------------------------------

# Walk the clock network from the root net through top-level cells and
# keep the nets that lead to a partition clock pin.
set next_nets [dict create]
set reaches [dict create]
set queue [list $root_net_object]
set seen [dict create [get_full_name $root_net_object] $root_net_object]
while {$queue != {}} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net_name [get_full_name $net]
  dict set next_nets $net_name {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || ![$pin is_load]} {
      continue
    }
    set instance [$pin instance]
    if {[dict exists $partitions [owner [get_full_name $instance]]]} {
      if {[sta::is_clock $pin]} {
        dict set reaches $net_name 1
      }
      continue
    }
    if {![sta::is_clock $pin]} {
      continue
    }

    # A divider passes the clock from its clock pin only, never from the
    # feedback into its data pin.
    if {![get_property $pin is_register_clock]} {
      set register 0
      set others [$instance pin_iterator]
      while {[$others has_next]} {
        if {[get_property [$others next] is_register_clock]} {
          set register 1
        }
      }
      $others finish
      if {$register} {
        continue
      }
    }

    set outputs [$instance pin_iterator]
    while {[$outputs has_next]} {
      set output [$outputs next]
      if {![$output is_driver] || ![sta::is_clock $output]} {
        continue
      }
      set child [$output net]
      if {$child == "NULL"} {
        continue
      }
      set child [$child highest_connected_net]
      set child_name [get_full_name $child]
      dict lappend next_nets $net_name $child_name
      if {![dict exists $seen $child_name]} {
        dict set seen $child_name $child
        lappend queue $child
      }
    }
    $outputs finish
  }
  $pins finish
}

set changed 1
while {$changed} {
  set changed 0
  dict for {net children} $next_nets {
    if {[dict exists $reaches $net]} {
      continue
    }
    foreach child $children {
      if {[dict exists $reaches $child]} {
        dict set reaches $net 1
        set changed 1
        break
      }
    }
  }
}

set trunk_nets [lsort [dict keys $reaches]]
set trunk_pins {}
set trunk_caps {}
foreach net_name $trunk_nets {
  set net [dict get $seen $net_name]
  set cap [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] * 1e15}]
  lappend trunk_caps "[json_string $net_name]: [json_number $cap]"
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] || [$pin is_top_level_port]} {
      lappend trunk_pins [get_full_name $pin]
    }
  }
  $pins finish
}

set electrical_file [string map {.raw.json .electrical.rpt} $out]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  -verbose > $electrical_file

# ------------------------------------------------------------------
# Top-level cell area
# ------------------------------------------------------------------

set area 0.0
set counted 0
set physical 0
set macros 0
set stack $top_children
while {$stack != {}} {
  set instance [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {![$instance is_leaf]} {
    if {[dict exists $partitions [get_full_name $instance]]} {
      continue
    }
    set children [$instance child_iterator]
    while {[$children has_next]} {
      lappend stack [$children next]
    }
    $children finish
    continue
  }
  set cell_name [get_name [$instance cell]]
  set skip 0
  foreach pattern $physical_patterns {
    if {[string match $pattern $cell_name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr physical
    continue
  }
  set cell [$instance liberty_cell]
  if {[lsearch -exact $single_view_libs [get_name [get_property $cell library]]] >= 0
      || [get_property $cell is_memory]} {
    incr macros
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  incr counted
}

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

set power null
if {$measure_power} {
  with_output_to_variable power {
    report_power -format json -digits 6
  }
}

# ------------------------------------------------------------------
# Raw figures
# ------------------------------------------------------------------

set partition_rows {}
dict for {instance master} $partitions {
  lappend partition_rows "{\"instance\": [json_string $instance],\
    \"master\": [json_string $master]}"
}

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set stream [open $out w]
puts $stream "{\"format\": \"cuamba-judge-raw/1\","
puts $stream " \"generated_by\": \"flow/judge/judge.tcl\","
puts $stream " \"mode\": [json_string $mode], \"corner\": [json_string $corner],"
puts $stream " \"root_clock\": [json_string $root_clock],"
puts $stream " \"partitions\": \[[join $partition_rows {, }]\],"
puts $stream " \"open_ports\": [json_list $open_ports],"
puts $stream " \"unannotated\": [json_list $unannotated],"
puts $stream " \"partially_unannotated\": [json_list $partial],"
puts $stream " \"unclocked\": [json_list $unclocked],"
puts $stream " \"top_unclocked\": [json_list $top_unclocked],"
puts $stream " \"leaves\": \[[join $leaf_rows ",\n  "]\],"
puts $stream " \"top_registers\": \[[join $top_rows ",\n  "]\],"
puts $stream " \"port_reference\": \[[join $reference_rows ",\n  "]\],"
puts $stream " \"setup\": \[[join $setup_rows ",\n  "]\],"
puts $stream " \"hold\": \[[join $hold_rows ",\n  "]\],"
puts $stream " \"wns_setup_ps\": [json_number $wns_setup],"
puts $stream " \"tns_setup_ps\": [json_number $tns_setup],"
puts $stream " \"wns_hold_ps\": [json_number $wns_hold],"
puts $stream " \"tns_hold_ps\": [json_number $tns_hold],"
puts $stream " \"trunk_nets\": [json_list $trunk_nets],"
puts $stream " \"trunk_pins\": [json_list $trunk_pins],"
puts $stream " \"trunk_cap_ff\": {[join $trunk_caps {, }]},"
puts $stream " \"electrical_report\": [json_string $electrical_file],"
puts $stream " \"top_cells\": {\"area_um2\": [json_number $area],\
  \"counted\": $counted, \"physical\": $physical, \"macros\": $macros},"
puts $stream " \"power\": $power,"
puts $stream " \"seconds\": [json_number $seconds]}"
close $stream
puts "judge: wrote $out in $seconds s"
