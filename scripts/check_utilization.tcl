read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc square_microns {dx dy} {
  return [expr {[microns $dx] * [microns $dy]}]
}

# Area of the union of boxes given as {xMin yMin xMax yMax}, by compressing the x and y coordinates.
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      foreach box $boxes {
        lassign $box left bottom right top
        if {$left <= $x0 && $x1 <= $right && $bottom <= $y0 && $y1 <= $top} {
          set area [expr {$area + [square_microns [expr {$x1 - $x0}] [expr {$y1 - $y0}]]}]
          break
        }
      }
    }
  }
  return $area
}

proc give_up {message} {
  puts $message
  puts "utilization FAIL"
  exit 1
}

# USED SPARES
# Spares that a metal fix wired into the logic, by instance in column spare of the ECO's list, count as logic.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set list_path $::env(SPARES_USED)
  if {[catch {open $list_path} file]} {
    give_up "cannot read the used spares: $file"
  }
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set header [split [lindex $lines 0] \t]
  set name_column [lsearch -exact $header spare]
  if {$name_column < 0} {
    give_up "$list_path has no column spare"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      give_up "unparsed line in $list_path: $line"
    }
    set name [lindex $fields $name_column]
    if {[$block findInst $name] eq "NULL"} {
      give_up "used spare $name is not in the database"
    }
    dict set used $name 1
  }
}

# STANDARD CELLS
# Logic, clock and repair cells count. Fillers, decaps, tap cells and the unused spares do not.
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set keep_outs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} {
      set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend keep_outs [list \
      [expr {max([$box xMin] - [lindex $margins 0], [$core xMin])}] \
      [expr {max([$box yMin] - [lindex $margins 1], [$core yMin])}] \
      [expr {min([$box xMax] + [lindex $margins 2], [$core xMax])}] \
      [expr {min([$box yMax] + [lindex $margins 3], [$core yMax])}]]
    set macro_area [expr {$macro_area + [square_microns [$master getWidth] [$master getHeight]]}]
    continue
  }
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[string match sg13g2_decap_* $master_name] || [string match sg13g2_fill_* $master_name]} {
    continue
  }
  if {[regexp {(^|[./])spare_[0-9]+_} [$inst getName]] && ![dict exists $used [$inst getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [square_microns [$master getWidth] [$master getHeight]]}]
}

# FREE CORE AREA
set core_area [square_microns [$core dx] [$core dy]]
set macro_footprint [union_area $keep_outs]
set free_area [expr {$core_area - $macro_footprint}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [square_microns [$box dx] [$box dy]]}]
}

# RESULT
set limit $::env(UTILIZATION_LIMIT)
set target $::env(UTILIZATION_TARGET)
if {[dict size $used] > 0} {
  puts "used spares        [dict size $used] from $list_path, counted as logic"
}
puts [format "standard cells     %d cells, %.0f um2" $cell_count $cell_area]
puts [format "core               %.0f um2" $core_area]
puts [format "SRAMs with halo    %.0f um2 (%d macros)" $macro_footprint [llength $keep_outs]]
puts [format "free core area     %.0f um2 (rows %.0f um2)" $free_area $row_area]
if {$cell_count == 0 || $free_area <= 0} {
  puts "no standard cells or no free core area"
  puts "utilization FAIL"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "cells and SRAMs    %.1f%% of the core" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "utilization        %.1f%% of the free core area, limit %s%%, freeze target %s%%" $utilization $limit $target]
if {$utilization > $limit} {
  puts "utilization FAIL"
  exit 1
}
puts "utilization PASS"
