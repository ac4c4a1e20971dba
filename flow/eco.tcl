source flow/load.tcl
source flow/tree.tcl
source flow/names.tcl
load_stage $::env(ECO_INPUT)
rename_clashing_instances
read_tree_constraints

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# ROUTED STATE
# Only the nets whose connections change, and those of the cells that move, are routed again.
# Every other wire stays as the first detailed route left it, so the extracted parasitics that
# the repair reads still hold for them after the ECO.
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc placement {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc record_layout {} {
  set block [ord::get_db_block]
  set ::before_nets [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::before_nets [$net getName] [connections $net]
    }
  }
  set ::before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set ::before_insts [$inst getName] [placement $inst]
  }
}

# ANTENNA DIODES
# check_antennas reads the detailed wires, which global-route repair never saw. A diode goes
# beside every gate pin that breaks the ratio, and its net is routed again.
proc antenna_violations {report} {
  set fp [open $report]
  set count [regexp -all {VIOLATED} [read $fp]]
  close $fp
  return $count
}

proc add_antenna_diodes {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set pins [dict create]
  set net_name ""
  set pin_name ""
  set fp [open $report]
  while {[gets $fp line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name] || [regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
      continue
    }
    if {![string match "*VIOLATED*" $line] || [dict exists $pins $pin_name]} {
      continue
    }
    set iterm [$block findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      error "antenna report names $net_name $pin_name, which the database lacks"
    }
    set diode [odb::dbInst_create $block $master "${::prefix}_antenna_$::diodes"]
    if {$diode eq "NULL"} {
      error "cannot create ${::prefix}_antenna_$::diodes"
    }
    $diode setLocation {*}[[$iterm getInst] getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set pins $pin_name 1
    incr ::diodes
  }
  close $fp
  puts "antenna diodes added: [dict size $pins]"
  return [dict size $pins]
}

# PLACEMENT
# Cells that kept their master and place are locked, so only new and resized cells move.
proc place_changed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_insts $name] && [dict get $::before_insts $name] eq [placement $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# NETS TO ROUTE AGAIN
# A net is routed again when its pins change or one of its cells moves, and so are the nets of
# every cell that abuts a changed cell, whose pin access the new neighbour can take away.
proc remove_changed_wires {} {
  set block [ord::get_db_block]
  set changed {}
  set rows [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before_insts $name] || [dict get $::before_insts $name] ne [placement $inst]} {
      lappend changed $inst
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set gap [um 2]
  set reroute [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set cells [list $inst]
    foreach other [dict get $rows [$box yMin]] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $gap && [$other_box xMin] <= [$box xMax] + $gap} {
        lappend cells $other
      }
    }
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set reroute [$net getName] 1
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [connections $net])} {
      dict set reroute $name 1
    }
  }
  set removed 0
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "changed cells: [llength $changed], nets routed again: [dict size $reroute], wires removed: $removed"
}

# DECAP, FILL AND DETAILED ROUTE
proc route_changed_nets {round} {
  set reports $::env(FLOW_BUILD)/reports
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/$::env(ECO_OUTPUT)_route_drc_$round.rpt -droute_end_iter 64 -verbose 1
  puts "detailed route violations after round $round: [detailed_route_num_drvs]"
  check_antennas -report_file $reports/$::env(ECO_OUTPUT)_antenna_$round.rpt
}

set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::diodes 0

# New cells are named after the pass, so that a second pass adds no name that the first one took.
set ::prefix "eco_[string map {_eco {}} $::env(ECO_OUTPUT)]"

# FIRST ROUND
remove_fillers
record_layout
check_antennas -report_file $reports/$::env(ECO_OUTPUT)_antenna_0.rpt
global_route -start_incremental
add_antenna_diodes $reports/$::env(ECO_OUTPUT)_antenna_0.rpt

# EXTRACTED PARASITICS
# Global-route estimates missed long detours by up to 100 fF, which left slew and setup misses that
# only the extracted wires show. The repair below works on the extracted layout, with capacitance
# 12% up at the slow corner and 12% down at the fast one, as sign-off scales it. Placement
# estimates are made first, so that the nets which repair adds or changes get a wire model; without
# one, a fanout buffer was sized for no wire and slewed 2.2 ns once routed.
estimate_parasitics -placement
read_spef -corner slow $::env(FLOW_BUILD)/$::env(ECO_INPUT)_slow.spef
read_spef -corner fast $::env(FLOW_BUILD)/$::env(ECO_INPUT)_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/$::env(ECO_OUTPUT)_before.rpt

# REPAIR
# The test-mode input is held by case analysis in every constraint set, and repair skips a held
# net, so its slew is repaired with the hold lifted.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports test_mode]

# LEFTOVER SLEW AND CAPACITANCE
# repair_design finds its violations on the extracted wires but sizes the cure on estimated ones,
# which left an SRAM output over its 64 fF, SRAM inputs over their 0.6 ns of slew, and long nets
# from small drivers over the limits. Each pin still over gets a buffer beside it: a load pin
# its own buffer, and a driver a strong one that takes over all its loads. The pads' board-side
# pins are judged against the board load, not here.
foreach check {max_slew max_capacitance} {
  report_check_types -$check -violators > $reports/$::env(ECO_OUTPUT)_$check.rpt
}
set drivers [dict create]
set loads [dict create]
foreach check {max_slew max_capacitance} {
  set fp [open $reports/$::env(ECO_OUTPUT)_$check.rpt]
  while {[gets $fp line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$iterm eq "NULL"} {
      error "no pin $pin_name in the database"
    }
    if {[string match "PAD*" [[[$iterm getInst] getMaster] getType]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      dict set loads $key [list $pin_name $iterm]
    } else {
      dict set drivers $key [list $pin_name $iterm]
    }
  }
  close $fp
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A bus bit of an SRAM pin keeps its brackets, while a register's escaped name needs them quoted.
proc sta_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

set leftover_buffers 0
dict for {key entry} $drivers {
  lassign $entry pin_name iterm
  foreach load [[$iterm getNet] getITerms] {
    dict unset loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [sta_pin $pin_name]] \
    -location [pin_location $iterm] -buffer_name "${::prefix}_driver_buffer_$leftover_buffers"
  incr leftover_buffers
}
dict for {key entry} $loads {
  lassign $entry pin_name iterm
  set pin [sta_pin $pin_name]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [pin_location $iterm] -buffer_name "${::prefix}_load_buffer_$leftover_buffers"
  incr leftover_buffers
}
puts "buffers for leftover slew and capacitance: $leftover_buffers"
repair_timing -setup -setup_margin 0.1 -max_buffer_percent 2
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
place_changed_cells
remove_changed_wires
global_route -end_incremental -congestion_report_file $reports/$::env(ECO_OUTPUT)_congestion.rpt
route_changed_nets 1

# FURTHER ANTENNA ROUNDS
# Nets that a round routes afresh can break the ratio in turn, and get their diodes in the next,
# smaller round. After three such rounds a net still over is left to sign-off's antenna check.
for {set round 2} {$round <= 4} {incr round} {
  set report $reports/$::env(ECO_OUTPUT)_antenna_[expr {$round - 1}].rpt
  if {[antenna_violations $report] == 0} {
    break
  }
  remove_fillers
  record_layout
  global_route -start_incremental
  add_antenna_diodes $report
  place_changed_cells
  remove_changed_wires
  global_route -end_incremental
  route_changed_nets $round
}

save_stage $::env(ECO_OUTPUT)
