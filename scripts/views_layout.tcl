# netlists and LEF abstract of the routed tile, and a wrapper with the tile's ports for timing its model
# env: VIEW_DB, VIEW_DIR, VIEW_BLOAT_FACTOR (the abstract's merge distance, in M7 spacings), VIEW_LEF
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top [$block getName]

# netlists
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [expr {[[$inst getMaster] getName] in $physical ? "physical" : "logical"}]
}
puts [format "views: %d logical and %d fill, tap and decap instances" \
  [dict get $counts logical] [dict get $counts physical]]
write_verilog $::env(VIEW_DIR)/${top}_physical.v
write_verilog -remove_cells $physical $::env(VIEW_DIR)/${top}.v

# wrapper
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  set direction [string map {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
  if {![dict exists $buses $name] || $bit > [lindex [dict get $buses $name] 1]} {
    dict set buses $name [list $direction $bit]
  }
}
set wrapper [open $::env(VIEW_DIR)/${top}_wrapper.v w]
puts $wrapper "module ${top}_wrapper ([join [lsort [dict keys $buses]] {, }]);"
foreach name [lsort [dict keys $buses]] {
  lassign [dict get $buses $name] direction msb
  puts $wrapper [expr {$msb < 0 ? "  $direction $name;" : "  $direction \[$msb:0\] $name;"}]
}
puts $wrapper "  $top tile ([join [lmap name [lsort [dict keys $buses]] {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# abstract
# the M7 reservation is a routing obstruction for the tile's own router only, so it is taken out; every
# layer below M7 is closed over the whole die, which merges the tile's shapes there into one each
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr reserved
  }
}
set die [$block getDieArea]
set m7_level [[$tech findLayer M7] getRoutingLevel]
set closed {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $m7_level} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    lappend closed [$layer getName]
  }
}
puts "views: $reserved reserved M7 obstructions removed, [join $closed { }] closed over the die"
write_abstract_lef -bloat_factor $::env(VIEW_BLOAT_FACTOR) $::env(VIEW_LEF)
