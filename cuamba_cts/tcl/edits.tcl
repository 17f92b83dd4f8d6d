# ------------------------------------------------------------------
# edits.tcl  Applies a refine round of trunk edits
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] edit_common.tcl]

set session [cuamba::read_session]
cuamba::open_database [dict get $session database]
set block $cuamba::block

set stream [open [dict get $session edits]]
set edits [json::json2dict [read $stream]]
close $stream

set digest [cuamba::digest]

# Wire geometry of every routed net, to find wires that the router moved.
# The router writes back every wire in its own encoding, so the shapes are
# compared and not the raw wire.
set before [dict create]
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    dict set before [$net getName] [cuamba::wire_shapes $net]
  }
}

proc signal_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc master_pin {master direction} {
  foreach mterm [[$::cuamba::db findMaster $master] getMTerms] {
    if {[$mterm getIoType] == $direction && [lsearch {POWER GROUND} [$mterm getSigType]] < 0} {
      return [$mterm getName]
    }
  }
  cuamba::fail "master $master has no $direction signal pin"
}

# ------------------------------------------------------------------
# Edits in order
# ------------------------------------------------------------------
# The global router follows the edits from here, so that only the nets
# whose pins change or move get new guides.
cuamba::global_layers $session
global_route -start_incremental -allow_congestion

cuamba::open_stage [dict get $session stage] [dict get $session segment]

set touched {}
set changed {}
set wanted {}
set removed_nets {}
set removed_cells {}
foreach edit [dict get $edits edits] {
  switch [dict get $edit op] {
    insert {
      set name [dict get $edit name]
      set master [dict get $edit master]
      set net [dict get $edit net]
      set output_net [dict get $edit output_net]
      if {[$block findNet $net] == "NULL"} {
        cuamba::fail "insert $name: net $net is not in the database"
      }
      foreach pin [dict get $edit loads] {
        set current [[cuamba::iterm_of $pin] getNet]
        if {$current == "NULL" || [$current getName] != $net} {
          cuamba::fail "insert $name: load $pin is not on net $net"
        }
        cuamba::check_inst [[[cuamba::iterm_of $pin] getInst] getName]
      }
      cuamba::create_cell $name $master
      cuamba::create_net $output_net
      cuamba::connect "$name/[master_pin $master INPUT]" $net
      cuamba::connect "$name/[master_pin $master OUTPUT]" $output_net
      foreach pin [dict get $edit loads] {
        cuamba::connect $pin $output_net
      }
      cuamba::place_wanted $name [dict get $edit location]
      lappend wanted $name [dict get $edit location]
      lappend touched $net $output_net
      lappend changed $name
    }
    resize {
      set name [dict get $edit instance]
      set inst [cuamba::check_inst $name]
      if {[$cuamba::db findMaster [dict get $edit master]] == "NULL"} {
        cuamba::fail "resize $name: master [dict get $edit master] is not in the database"
      }
      cuamba::do "\[\$block findInst [list $name]\] setPlacementStatus PLACED"
      cuamba::do "\[\$block findInst [list $name]\] swapMaster \[\[ord::get_db\] findMaster [dict get $edit master]\]"
      lappend touched {*}[signal_nets $inst]
      lappend changed $name
    }
    move {
      set name [dict get $edit instance]
      set inst [cuamba::check_inst $name]
      cuamba::place_wanted $name [dict get $edit location] [$inst getOrient]
      lappend wanted $name [dict get $edit location]
      lappend touched {*}[signal_nets $inst]
      lappend changed $name
    }
    remove {
      set name [dict get $edit instance]
      set inst [cuamba::check_inst $name]
      set master [[$inst getMaster] getName]
      set input_net [[$inst findITerm [master_pin $master INPUT]] getNet]
      set output_net [[$inst findITerm [master_pin $master OUTPUT]] getNet]
      if {$input_net == "NULL" || $output_net == "NULL"} {
        cuamba::fail "remove $name: its input or output is not connected"
      }
      if {[$output_net isDoNotTouch] || [llength [$output_net getBTerms]] > 0} {
        cuamba::fail "remove $name: its output net [$output_net getName] is dont_touch or drives a port"
      }
      set input_name [$input_net getName]
      set output_name [$output_net getName]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] != $inst} {
          cuamba::connect "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $input_name
        }
      }
      cuamba::do "odb::dbInst_destroy \[\$block findInst [list $name]\]"
      cuamba::do "odb::dbNet_destroy \[\$block findNet [list $output_name]\]"
      lappend touched $input_name
      lappend removed_nets $output_name
      lappend removed_cells $name
    }
    default {
      cuamba::fail "unknown edit op [dict get $edit op]"
    }
  }
}
set kept {}
foreach name [lsort -unique $touched] {
  if {[lsearch -exact $removed_nets $name] < 0} {
    lappend kept $name
  }
}
set touched $kept
set kept {}
foreach name [lsort -unique $changed] {
  if {[lsearch -exact $removed_cells $name] < 0} {
    lappend kept $name
  }
}
set changed $kept
foreach name $touched {
  if {[[$block findNet $name] isDoNotTouch]} {
    cuamba::fail "net $name is dont_touch"
  }
}

# ------------------------------------------------------------------
# Placement, rule and routing of the touched nets
# ------------------------------------------------------------------
# Stage eco leaves its database without fill, as a build leaves
# trunk.odb, so that the flow's repair after it finds free sites. Its first
# round takes the fill out and no round puts it back.
set fill [cuamba::take_out_fill]
cuamba::legalize $changed
set moved [cuamba::displacement $wanted]
cuamba::record_placement $changed
if {[dict get $session stage] != "eco"} {
  cuamba::put_back_fill $fill
}

set trunk_nets [cuamba::trunk_nets $session]
cuamba::apply_rule $session $touched
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# Nets named by a DRT-1231 or DRT-0206 stop are unrouted as well and the
# router runs once more, as in the flow's own ECO rounds.
proc stopped_nets {text} {
  set block $::cuamba::block
  set names {}
  foreach {_ pin} [regexp -all -inline {DRT-1231\]\s+Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  foreach {_ name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
    if {[$block findNet $name] != "NULL"} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

proc log_tail {path offset} {
  set stream [open $path]
  seek $stream $offset
  set text [read $stream]
  close $stream
  return $text
}

# The stock schedule is kept for every stage. The short one stopped an
# edit round at stage place with DRT-1231 on pins near the window's edge
# and then DRT-0406 on the rerun.
set schedule stock
set log [dict get $session log]
set offset [file size $log]
set failed 0
if {$touched != {}} {
  lassign [cuamba::route_detailed $session $schedule $touched] failed message text
}
set added {}
if {$failed} {
  if {![regexp {DRT-(1231|0206|0406)} $message]} {
    cuamba::fail "detailed routing failed: $message"
  }
  flush stdout
  foreach name [stopped_nets "$text\n[log_tail $log $offset]"] {
    if {[lsearch -exact $touched $name] < 0} {
      lappend added $name
    }
  }
  puts "cuamba-cts: router stopped with $message, rerouting on the whole grid, also: $added"
  foreach name $added {
    if {[[$block findNet $name] isDoNotTouch]} {
      cuamba::fail "net $name, named by $message, is dont_touch"
    }
  }
  foreach name [concat $touched $added] {
    set net [$block findNet $name]
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The second run takes the whole grid, because pins at the window's edge
  # lose their access points (DRT-1231) and the cut die can leave a pin
  # without tracks (DRT-0406).
  lassign [cuamba::route_detailed $session $schedule {}] failed message
  if {$failed} {
    cuamba::fail "detailed routing failed again: $message"
  }
}
set routed [lsort -unique [concat $touched $added]]
cuamba::record_wires $routed

# The router may have moved wires of other nets. Those are recorded too,
# so that a replay gives the same database, and they are reported.
set errors {}
set neighbours {}
foreach name [dict keys $before] {
  if {[lsearch -exact $routed $name] >= 0 || [lsearch -exact $removed_nets $name] >= 0} {
    continue
  }
  set net [$block findNet $name]
  if {$net == "NULL" || [$net getWire] == "NULL"} {
    lappend errors "net $name lost its wire"
    continue
  }
  if {[cuamba::wire_shapes $net] != [dict get $before $name]} {
    puts "cuamba-cts: router also moved the wire of $name"
    cuamba::record_wires [list $name]
    lappend neighbours $name
  }
}

cuamba::write_outputs $session $digest $trunk_nets $routed $moved $errors \
  [list added_nets [cuamba::jstrings $added] moved_wires [cuamba::jstrings $neighbours]]
