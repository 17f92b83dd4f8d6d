# ------------------------------------------------------------------
# snapshot.tcl  Netlist, placement and trunk wires for comparison
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set session [cuamba::read_session]
cuamba::open_database [dict get $session database]
set block $cuamba::block

set instances {}
set placement {}
set connections {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lappend instances $name [cuamba::jstr [[$inst getMaster] getName]]
  lassign [$inst getLocation] x y
  lappend placement $name [cuamba::jstr "$x $y [$inst getOrient] [$inst getPlacementStatus]"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections "$name/[[$iterm getMTerm] getName]" [cuamba::jstr [$net getName]]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] != "NULL"} {
    lappend connections "PIN/[$bterm getName]" [cuamba::jstr [[$bterm getNet] getName]]
  }
}

set wires {}
foreach name [cuamba::trunk_nets $session] {
  set shapes {}
  foreach shape [cuamba::wire_shapes [$block findNet $name]] {
    lappend shapes [cuamba::jstr $shape]
  }
  lappend wires $name [cuamba::jlist $shapes]
}

set spacers {}
foreach lib [$cuamba::db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] == "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}

set result [cuamba::jobject \
  format [cuamba::jstr cuamba-snapshot/1] \
  spacers [cuamba::jstrings [lsort $spacers]] \
  instances [cuamba::jobject {*}$instances] \
  placement [cuamba::jobject {*}$placement] \
  connections [cuamba::jobject {*}$connections] \
  wires [cuamba::jobject {*}$wires]]
cuamba::write_text [dict get $session out_json] "$result\n"
