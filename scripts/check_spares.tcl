read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

proc square_microns {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie {master} {
  return [string match sg13g2_tie* [$master getName]]
}

# A net is tied when a supply net or a tie cell alone holds it.
proc is_tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set tie_drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![is_tie [[$iterm getInst] getMaster]]} {
        return 0
      }
      incr tie_drivers
    }
  }
  return [expr {$tie_drivers > 0}]
}

proc is_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc give_up {message} {
  puts $message
  puts "spares FAIL"
  exit 1
}

# USED SPARES
# After a metal fix the ECO lists the spares that it wired into the logic, by instance in its column
# spare. Those count as logic cells from then on, and the spares left over must meet the targets alone.
set used [dict create]
set drawn [dict create]
set unused ""
set a_spare "a spare"
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set list_path $::env(SPARES_USED)
  if {[catch {open $list_path} file]} {
    give_up "cannot read the used spares: $file"
  }
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set header [split [lindex $lines 0] \t]
  set name_column [lsearch -exact $header spare]
  set cell_column [lsearch -exact $header cell]
  if {$name_column < 0 || $cell_column < 0} {
    give_up "$list_path has no columns spare and cell"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      give_up "unparsed line in $list_path: $line"
    }
    set name [lindex $fields $name_column]
    set cell [lindex $fields $cell_column]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      give_up "used spare $name is not in the database"
    }
    if {![regexp {(?:^|[./])spare_([0-9]+)_[^./]+$} $name -> group]} {
      give_up "used spare $name is not a spare cell"
    }
    if {[dict exists $used $name]} {
      give_up "used spare $name is listed twice"
    }
    set master_name [[$inst getMaster] getName]
    if {$master_name ne $cell} {
      give_up "used spare $name is $master_name in the database and $cell in the list"
    }
    dict set used $name $inst
    dict incr drawn $group
    puts [format "used spare        %-18s %s" $name $master_name]
  }
  puts "used spares       [dict size $used] from $list_path, counted as logic"
  set unused "unused "
  set a_spare "an unused spare"
}

# CELLS AND SPARE GROUPS
# Spare instances are named spare_<group>_<kind>. The other core cells, without fillers, decaps and
# tap cells, are the standard cells that the groups must reach.
set cells {}
set cell_area 0.0
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[string match sg13g2_decap_* $master_name] || [string match sg13g2_fill_* $master_name]} {
    continue
  }
  if {[regexp {(?:^|[./])spare_([0-9]+)_[^./]+$} [$inst getName] -> group] && ![dict exists $used [$inst getName]]} {
    dict lappend groups $group $inst
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + [square_microns $master]}]
}
puts [format "standard cells    %d cells, %.0f um2" [llength $cells] $cell_area]
puts "spare groups      [dict size $groups]"
if {[dict size $groups] == 0 || [llength $cells] == 0} {
  puts "no spare groups or no standard cells"
  puts "spares FAIL"
  exit 1
}

# USED SPARES AS LOGIC
# A rewired spare with an input left on no driver is a broken fix, not an idle spare.
if {[dict size $used] > 0} {
  set undriven 0
  set used_inputs 0
  dict for {name inst} $used {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      incr used_inputs
      if {![is_driven [$iterm getNet]]} {
        incr undriven
        puts "  undriven input $name/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "used inputs       $undriven of $used_inputs inputs of used spares without a driver"
  if {$undriven > 0} {
    lappend failures used
  }
}

# CONTENTS AND TIES
set spare_area 0.0
set spares {}
set short_groups 0
set fewest_gates ""
set untied 0
set inputs 0
set clocked 0
dict for {group members} $groups {
  set flops 0
  set gates 0
  foreach inst $members {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [square_microns $master]}]
    lappend spares $inst
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr flops
    } elseif {![is_tie $master]} {
      incr gates
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      incr inputs
      # A spare flop's clock pin may hang on the clock tree, so that no register is left unclocked.
      if {[$iterm getSigType] eq "CLOCK" && [is_driven [$iterm getNet]] && ![is_tied [$iterm getNet]]} {
        incr clocked
        continue
      }
      if {![is_tied [$iterm getNet]]} {
        incr untied
        if {$untied <= 10} {
          puts "  untied input [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$fewest_gates eq "" || $gates < $fewest_gates} {
    set fewest_gates $gates
  }
  # A group that gave cells to the ECO is expected to fall short, and is listed alone.
  if {$flops < 1 || $gates < $::env(SPARE_MIN_GATES)} {
    if {[dict exists $drawn $group]} {
      puts "  group $group keeps $flops scan flops and $gates gates after giving [dict get $drawn $group] cells"
      continue
    }
    incr short_groups
    if {$short_groups <= 10} {
      puts "  group $group holds $flops scan flops and $gates gates"
    }
  }
}
if {[dict size $used] > 0} {
  puts "drawn groups      [dict size $drawn] groups gave cells to the ECO"
}
puts "group contents    $short_groups groups short of a scan flop and $::env(SPARE_MIN_GATES) gates (fewest gates in a group: $fewest_gates)"
puts "tied inputs       $untied of $inputs ${unused}spare inputs not tied ($clocked clock pins on a clock)"
if {$short_groups > 0} {
  lappend failures contents
}
if {$untied > 0} {
  lappend failures ties
}

# AREA
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "%-17s %.0f um2, %.2f%% of the standard cells, at least %s%%" "${unused}spare area" $spare_area $share $::env(SPARE_MIN_PERCENT)]
if {$share < $::env(SPARE_MIN_PERCENT)} {
  lappend failures area
}

# REACH
# Spare instances are binned on a grid of the reach, and each cell searches rings of bins outwards
# until no nearer spare can remain.
set reach [ord::microns_to_dbu $::env(SPARE_REACH_UM)]
set bins [dict create]
foreach inst $spares {
  lassign [centre $inst] x y
  dict lappend bins "[expr {$x / $reach}],[expr {$y / $reach}]" [list $x $y]
}
set die [$block getDieArea]
set rings [expr {max([$die dx], [$die dy]) / $reach + 2}]
set beyond 0
set farthest 0
set farthest_cell ""
foreach inst $cells {
  lassign [centre $inst] x y
  set column [expr {$x / $reach}]
  set row [expr {$y / $reach}]
  set best ""
  for {set ring 0} {$ring <= $rings} {incr ring} {
    if {$best ne "" && ($ring - 1) * $reach > $best} {
      break
    }
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins "$i,$j"]} {
          continue
        }
        foreach point [dict get $bins "$i,$j"] {
          set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
          }
        }
      }
    }
  }
  if {$best > $reach} {
    incr beyond
    if {$beyond <= 10} {
      puts [format "  %s is %.1f um from the nearest ${unused}spare" [$inst getName] [ord::dbu_to_microns $best]]
    }
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_cell [$inst getName]
  }
}
puts [format "reach             %d cells beyond %s um of %s, farthest %.1f um (%s)" \
  $beyond $::env(SPARE_REACH_UM) $a_spare [ord::dbu_to_microns $farthest] $farthest_cell]
if {$beyond > 0} {
  lappend failures reach
}

# RESULT
if {[llength $failures] > 0} {
  puts "failed: [join $failures {, }]"
  puts "spares FAIL"
  exit 1
}
puts "spares PASS"
