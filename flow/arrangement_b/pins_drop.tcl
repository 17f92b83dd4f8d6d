# ------------------------------------------------------------------
# pins_drop.tcl  Drop parser's pins where B's parser has them
# ------------------------------------------------------------------

# Each pin of B's parser abstract is placed on the same layer and
# rectangle, so the I/O placer moves none of them.
set block [ord::get_db_block]
set lef_path $::env(DROP_PINS_LEF)
if {![file readable $lef_path]} { error "pins_drop.tcl: no abstract $lef_path" }
set handle [open $lef_path]
set lines [split [read $handle] "\n"]
close $handle

set pins {}
set supplies {}
set pin ""
set layer ""
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN   { set pin [lindex $words 1]; set layer "" }
    USE   { if {[lindex $words 1] in {POWER GROUND}} { lappend supplies $pin; set pin "" } }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$pin ne "" && $layer ne ""} {
        lassign [lrange $words 1 4] x1 y1 x2 y2
        dict set pins $pin [list $layer $x1 $y1 $x2 $y2]
      }
    }
    END   { if {[lindex $words 1] eq $pin} { set pin "" } }
  }
}

# Pins of the drop
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pins $name]} { error "pins_drop.tcl: pin $name is not in $lef_path" }
  lassign [dict get $pins $name] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}
if {$placed != [dict size $pins]} {
  error "pins_drop.tcl: placed $placed pins, $lef_path has [dict size $pins]"
}
puts "pins_drop.tcl: placed $placed pins from $lef_path"
