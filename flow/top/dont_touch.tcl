# ------------------------------------------------------------------
# dont_touch.tcl  Fix static nets and a group of channel repeaters
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Only buffers count, so that the inverter inside a clock mux, which
# test_mode drives, is never taken as a repeater.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

# A net with the repeaters below it, down to the first other cell or port.
proc repeater_chain {net} {
  set nets [list $net]
  set repeaters {}
  set loads {}
  set ports {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [[lindex $nets $index] getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports $bterm }
    }
  }
  return [list $nets $repeaters $loads $ports]
}

set fixed_nets {}
set fixed_insts {}

# ------------------------------------------------------------------
# test_mode and the reset nets
# ------------------------------------------------------------------

foreach name $::env(DONT_TOUCH_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "dont_touch.tcl: the netlist has no net $name"
  }
  lassign [repeater_chain $net] nets repeaters loads
  lappend fixed_nets {*}$nets
  lappend fixed_insts {*}$repeaters
}

# ------------------------------------------------------------------
# Inter-partition data nets
# ------------------------------------------------------------------

# Candidates run from an output of one partition through repeaters only
# to inputs of exactly one other partition. They are taken in turn from
# each pair of partitions, in name order, so that the group is spread.
set pairs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    lassign [repeater_chain $net] nets repeaters loads ports
    set targets {}
    foreach load $loads {
      if {![[[$load getInst] getMaster] isBlock]} {
        set targets {}
        break
      }
      lappend targets [[$load getInst] getName]
    }
    if {[llength $ports]} continue
    set targets [lsort -unique $targets]
    if {[llength $targets] != 1 || [lindex $targets 0] eq [$inst getName]} continue
    dict lappend pairs "[$inst getName] [lindex $targets 0]" [list [$net getName] $iterm $repeaters $loads]
  }
}

set wanted $::env(DONT_TOUCH_GROUP)
set group {}
set round 0
while {[llength $group] < $wanted} {
  set taken 0
  foreach pair [lsort [dict keys $pairs]] {
    set candidates [lsort -index 0 [dict get $pairs $pair]]
    if {$round < [llength $candidates] && [llength $group] < $wanted} {
      lappend group [lindex $candidates $round]
      incr taken
    }
  }
  if {!$taken} break
  incr round
}
if {[llength $group] < $wanted} {
  error "dont_touch.tcl: only [llength $group] inter-partition data nets found, $wanted wanted"
}

# Nets without a repeater get one halfway between their pins, and the
# legalizer moves it to the nearest free site in a channel. The buffer and
# its net need prefixes of their own: insert_buffer counts both from one
# number, and a cell and a net of one name make the netlist unreadable.
set added 0
foreach entry $group {
  lassign $entry name driver repeaters loads
  if {[llength $repeaters] == 0} {
    set from [$driver getBBox]
    set to [[lindex $loads 0] getBBox]
    set x [expr {([$from xCenter] + [$to xCenter]) / 2.0 / $dbu}]
    set y [expr {([$from yCenter] + [$to yCenter]) / 2.0 / $dbu}]
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
      -buffer_name channel_rep -net_name channel_net
    incr added
  }
}
if {$added} {
  detailed_placement
  check_placement -verbose
}

foreach entry $group {
  lassign $entry name driver
  lassign [repeater_chain [$driver getNet]] nets repeaters loads
  if {![llength $repeaters]} {
    error "dont_touch.tcl: $name has no repeater"
  }
  lappend fixed_nets {*}$nets
  lappend fixed_insts {*}$repeaters
}

# ------------------------------------------------------------------
# Marking and checks
# ------------------------------------------------------------------

set fixed_nets [lsort -unique $fixed_nets]
set fixed_insts [lsort -unique $fixed_insts]

# A dont_touch cell with a pin on a clock net stops the tree builder
# (ODB-0369, ODB-0370), so such a net or cell is an error here.
foreach net $fixed_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[sta::is_clock $pin]} {
      error "dont_touch.tcl: [$net getName] reaches clock pin [get_full_name $pin]"
    }
  }
}
foreach inst $fixed_insts {
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      error "dont_touch.tcl: [$inst getName] has clock pin [get_full_name $pin]"
    }
  }
}

set listing [open $::env(RESULTS_DIR)/dont_touch.txt w]
puts $listing "# Generated by flow/top/dont_touch.tcl"
foreach net $fixed_nets {
  $net setDoNotTouch 1
  puts $listing "net [$net getName]"
}
# dont_touch keeps a cell from repair, not from legalization: in run 10
# the flow's legalization after global routing moved a PLACED repeater of
# the group by 0.432 um. FIRM keeps it where it stands.
foreach inst $fixed_insts {
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $listing [format "inst %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $listing
puts "dont_touch.tcl: [llength $fixed_nets] nets and [llength $fixed_insts] repeaters are dont_touch, $added repeaters added"

# ------------------------------------------------------------------
# Clock gates held in place
# ------------------------------------------------------------------

# The tree builder clones a cell that gates a clock when the gate's sinks
# lie a long wire apart, and a clone must join the gate's select, which is
# the dont_touch net test_mode (ODB-0373). It moves and clones only cells
# that are not fixed, so the gates named here are made FIRM.
foreach name $::env(HELD_CLOCK_GATES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "dont_touch.tcl: the netlist has no clock gate $name"
  }
  $inst setPlacementStatus FIRM
}
puts "dont_touch.tcl: [llength $::env(HELD_CLOCK_GATES)] clock gates held in place"
