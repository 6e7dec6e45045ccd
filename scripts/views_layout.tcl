# ============================================================================
# views_layout.tcl : abstract LEF and netlists of the routed block
# ============================================================================

read_db $::env(INPUT)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)
set top [$block getName]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, taps and decaps have no signal pin, so they stay out of both netlists
set physical {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals [lmap pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set pin
  }]
  if {![llength $signals]} {
    lappend physical $name
  }
}
puts "views: left out of the netlists: [lsort $physical]"

write_verilog -remove_cells $physical $views/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/$top.pg.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views/$top.bloated.lef

# The tool obstructs the bounding box, which would close the notch to the
# neighbour. Each obstructed layer is given the die's own L instead.
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
set dbu [$block getDbUnitsPerMicron]
for {set i 0} {$i < [odb::Points_size $points]} {incr i} {
  set point [odb::Points_get $points $i]
  set corner [list [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
  if {$corner ni $outline} {
    lappend outline $corner
  }
}
if {[llength $outline] < 6} {
  error "views: the die outline has [llength $outline] corners, and an L has six"
}
set polygon [join [lmap corner $outline { format "%.3f %.3f" {*}$corner }] "  "]

set input [open $views/$top.bloated.lef]
set text [read $input]
close $input
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text whole obstructions]} {
  error "views: write_abstract_lef gave no obstruction"
}
set layers [regexp -all -inline {LAYER (\S+) ;} $obstructions]
set lines {}
foreach {match layer} $layers {
  lappend lines "    LAYER $layer ;" "      POLYGON $polygon ;"
}
set replaced "\n  OBS\n[join $lines \n]\n  END\n"
set output [open $views/$top.lef w]
puts -nonewline $output [string map [list $whole $replaced] $text]
close $output
file delete $views/$top.bloated.lef
set names [lmap {match layer} $layers { set layer }]
puts "views: obstruction over the L ([llength $outline] corners) on [llength $names] layers: $names"
