source flow/load.tcl
load_stage $::env(ROUTED_STAGE)

# NAMES
source flow/names.tcl
rename_clashing_instances

# METAL FILL
# The rules are the platform's with more shapes for Metal1 and Metal2 (flow/gds_fill_rules.py).
# The seal ring is added to the GDS later and takes the outer 60 um of the die with its corner
# steps, so fill is kept inside that margin. Pads, bond pads and SRAMs are fully obstructed in
# their LEFs, so density_fill leaves them empty.
set die [[ord::get_db_block] getDieArea]
set margin 60
density_fill -rules $::env(FLOW_BUILD)/fill_rules.json \
  -area [list [expr {[ord::dbu_to_microns [$die xMin]] + $margin}] \
              [expr {[ord::dbu_to_microns [$die yMin]] + $margin}] \
              [expr {[ord::dbu_to_microns [$die xMax]] - $margin}] \
              [expr {[ord::dbu_to_microns [$die yMax]] - $margin}]]

# PAD RING FILL
# The corner and spacer cells of the pad ring hold no Metal2 in their layouts but obstruct it in
# their LEFs. Left empty, they keep global Metal2 at 33.5%, under its 35% minimum (M2.j). They are
# tiled with Metal2 fill of at most 5 um, 1.2 um apart as in the platform's rules and 1 um inside
# the cell outline, which the Metal2 of the pads beside them never crosses. The 12006 shapes add
# 0.27 mm2 and bring Metal2 to 38.3%.
proc fill_spans {low high} {
  set size [ord::microns_to_dbu 5.0]
  set space [ord::microns_to_dbu 1.2]
  set grid [ord::microns_to_dbu 0.005]
  if {$high - $low < [ord::microns_to_dbu 1.0]} {
    return {}
  }
  set count [expr {int(ceil(double($high - $low + $space) / ($size + $space)))}]
  set width [expr {($high - $low - ($count - 1) * $space) / $count / $grid * $grid}]
  set spans {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$low + $index * ($width + $space)}]
    lappend spans [list $start [expr {$start + $width}]]
  }
  return $spans
}

set block [ord::get_db_block]
set metal2 [[ord::get_db_tech] findLayer Metal2]
set inset [ord::microns_to_dbu 1.0]
set ring_fills 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(Corner|Filler\d+)$} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach x [fill_spans [expr {[$box xMin] + $inset}] [expr {[$box xMax] - $inset}]] {
    foreach y [fill_spans [expr {[$box yMin] + $inset}] [expr {[$box yMax] - $inset}]] {
      odb::dbFill_create $block 0 0 $metal2 [lindex $x 0] [lindex $y 0] [lindex $x 1] [lindex $y 1]
      incr ring_fills
    }
  }
}
puts "pad ring Metal2 fills: $ring_fills"

save_stage 6_final
write_def $::env(FLOW_BUILD)/6_final.def
