source flow/load.tcl
read_db $::env(ECO_START)

set block [ord::get_db_block]
set out $::env(REVB_FLOW)

# QUERIES
# Every object is found from register names of the RTL and from the structure around them, and
# each query must match exactly one object, so a database other than revision A's stops here.
proc fail {message} {
  puts "ECO-ERROR $message"
  exit 1
}

proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc driver {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    fail "net [$net getName] has [llength $found] drivers"
  }
  return [lindex $found 0]
}

# The one gate of a master that matches the pattern and reads exactly the given nets on the given pins.
proc gate {pattern pins} {
  set candidates {}
  set first [lindex $pins 1]
  foreach iterm [$first getITerms] {
    set inst [$iterm getInst]
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set match 1
    foreach {pin net} $pins {
      set term [$inst findITerm $pin]
      if {$term eq "NULL" || [$term getNet] ne $net} {
        set match 0
      }
    }
    if {$match && [lsearch $candidates $inst] < 0} {
      lappend candidates $inst
    }
  }
  if {[llength $candidates] != 1} {
    fail "[llength $candidates] gates $pattern on $pins"
  }
  return [lindex $candidates 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] has no output"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# TRIGGER
set sync [register {u_core.u_regs.u_trig_sync.q$_DFF_PN0_}]
set last [register {u_core.u_regs.trig_last$_DFF_PN0_}]
set rise [register {u_core.u_regs.trig_rise$_DFF_PN0_}]
set raw_level [pin_net $sync Q]
set last_level [pin_net $last Q]
if {[pin_net $last D] ne $raw_level} {
  fail "trig_last does not sample the synchronizer"
}

# trig_rise = level & ~last, mapped as a NOR2 of trig_last and the inverted level.
set rise_gate [driver [pin_net $rise D]]
if {[[$rise_gate getMaster] getName] ne "sg13g2_nor2_1" || [pin_net $rise_gate A] ne $last_level} {
  fail "the trig_rise gate is not NOR2(trig_last, ~level)"
}

# The level reaches the FSK key and the edge gate through one buffer.
set level_buffers {}
foreach iterm [$raw_level getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    lappend level_buffers [$iterm getInst]
  }
}
if {[llength $level_buffers] != 1} {
  fail "[llength $level_buffers] buffers on the synchronized trig level"
}
set level_buffer [lindex $level_buffers 0]
set buffered_level [output_net $level_buffer]
set inverted_level [pin_net $rise_gate B]
if {[pin_net [driver $inverted_level] A] ne $buffered_level} {
  fail "the edge gate's inverted level does not come from the level buffer"
}

# A scan input on the buffered level belongs to the chain, which must keep the raw level.
set scan_inputs {}
foreach iterm [$buffered_level getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend scan_inputs $iterm
  }
}

# CONTROL REGISTER
# CTRL's configuration flops load through an O21AI whose B1 comes from NAND2(~ctrl_accept, q).
set listtrig [register {u_core.u_regs.cfg_listtrig$_DFFE_PN0P_}]
set listtrig_mux [driver [pin_net $listtrig D]]
set hold_nand [driver [pin_net $listtrig_mux B1]]
set ctrl_accept_n [pin_net $listtrig_mux A2]
if {[pin_net $hold_nand A] ne $ctrl_accept_n || [pin_net $hold_nand B] ne [pin_net $listtrig Q]} {
  fail "CTRL load enable not found on cfg_listtrig"
}
set write_data_14 [pin_net [register {u_core.u_regs.cmd_wdata\[14\]$_DFFE_PP_}] Q]

# READ DATA
foreach bit {0 1 14} {
  set read_flop($bit) [register "u_core.u_regs.rdata\\\[$bit\\\]\$_DFFE_PP_"]
  set read_next($bit) [pin_net $read_flop($bit) D]
}
set tie_high [pin_net $read_flop(1) RESET_B]
if {[[driver $tie_high] getMaster] ne [[ord::get_db] findMaster sg13g2_tiehi]} {
  fail "rdata\[1\] has no tie-high on RESET_B"
}

# Address decode
# The write decode of CTRL lies on the paths from cmd_addr into the run control, which hold
# the least setup margin of the block, so the patch loads none of its nets. It takes the read
# mux's own copies instead: addr == 1 from the buffer that feeds the read mux, and
# addr[6:4] == 0 with addr[1:0] == 0 from the read mux's NAND2. Only addr[3:2] is decoded anew,
# from the flops themselves.
foreach bit {0 1 2 3 4 5 6} {
  set address($bit) [pin_net [register "u_core.u_regs.cmd_addr\\\[$bit\\\]\$_DFFE_PP_"] Q]
}
set high_zero [output_net [gate sg13g2_nor3_* [list A $address(4) B $address(5) C $address(6)]]]
set middle_zero [output_net [gate sg13g2_nor2_* [list A $address(2) B $address(3)]]]
set low_id [output_net [gate sg13g2_nor2_* [list A $address(0) B $address(1)]]]
set low_ctrl [output_net [gate sg13g2_nor2b_* [list A $address(1) B_N $address(0)]]]

proc inverse {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      lappend found [output_net $inst]
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] inverters on [$net getName]"
  }
  return [lindex $found 0]
}

# A gate of two inputs on the two nets, in either order.
proc gate2 {pattern first second} {
  foreach order [list [list A $first B $second] [list A $second B $first]] {
    if {![catch {gate $pattern $order} inst]} {
      return $inst
    }
  }
  fail "no gate $pattern on [$first getName] and [$second getName]"
}

set low_ctrl_middle [output_net [gate2 sg13g2_nor2_* [inverse $middle_zero] [inverse $low_ctrl]]]
set address_ctrl [output_net [gate2 sg13g2_nor2_* [inverse $high_zero] [inverse $low_ctrl_middle]]]
set address_ctrl_read ""
foreach iterm [$address_ctrl getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set address_ctrl_read [output_net $inst]
  }
}
if {$address_ctrl_read eq ""} {
  fail "no buffered copy of the CTRL address decode"
}
set high_low_id_n [output_net [gate2 sg13g2_nand2_* $high_zero $low_id]]

# exec & ~table_read, where table_read is the D input of table_wait[0] and exec is NOR4 of the
# table wait bits and ~cmd_valid. With addr 0 or 1, table_read is 0.
set table_wait_2 [pin_net [register {u_core.u_regs.table_wait\[2\]$_DFF_PN0_}] Q]
set table_wait_0_flop [register {u_core.u_regs.table_wait\[0\]$_DFF_PN0_}]
set table_wait_0 [pin_net $table_wait_0_flop Q]
set table_wait_1 [pin_net [register {u_core.u_regs.table_wait\[1\]$_DFF_PN0_}] Q]
set table_read [pin_net $table_wait_0_flop D]
set valid_n [inverse [pin_net [register {u_core.u_regs.cmd_valid$_DFFE_PN0P_}] Q]]
set exec_gate [gate sg13g2_nor4_* [list A $table_wait_2 B $table_wait_0 C $table_wait_1 D $valid_n]]
set exec_n [inverse [output_net $exec_gate]]
set read_exec [output_net [gate2 sg13g2_nor2_* $exec_n $table_read]]
set command_write [pin_net [register {u_core.u_regs.cmd_write$_DFFE_PP_}] Q]

# SPARES
# A spare is free while every input sits on its group's tie net and its output drives nothing.
set spare_kinds {xor2 sg13g2_xor2_1 mux2 sg13g2_mux2_2 and2 sg13g2_and2_2 nor2 sg13g2_nor2_2 flop sg13g2_sdfrbpq_1}
set used {}

# Spares whose output pin lies under another net's Metal2 cannot be reached (eco/spare_access.py).
set blocked_table [open $out/spares_blocked.tsv]
gets $blocked_table
while {[gets $blocked_table line] >= 0} {
  set blocked([lindex [split $line "\t"] 0]) 1
}
close $blocked_table

# Spares that routing trials showed to be unusable, each with its reason.
set avoided_table [open eco/spares_avoided.tsv]
gets $avoided_table
while {[gets $avoided_table line] >= 0} {
  set blocked([lindex [split $line "\t"] 0]) 1
}
close $avoided_table

proc free_spare {kind anchor} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_(\\d+)_$kind\$" [$inst getName] -> group]} {
      continue
    }
    if {[lsearch $::used $inst] >= 0 || [info exists ::blocked([$inst getName])]} {
      continue
    }
    set tie [$::block findNet spare_${group}_low]
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne $tie} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set reach [distance $inst $anchor]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $inst $reach]
    }
  }
  if {$best eq ""} {
    fail "no free spare $kind"
  }
  lappend ::used [lindex $best 0]
  lappend ::used_rows [list [lindex $best 0] [$anchor getName] [lindex $best 1]]
  return [lindex $best 0]
}

# Usable spares within 300 um of the register file's edge and read logic, before any routing.
set anchor_points [list $rise_gate $listtrig $read_flop(0) $read_flop(14)]
foreach {kind master} $spare_kinds {
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp "^spare_\\d+_$kind\$" [$inst getName]]} {
      continue
    }
    if {[info exists blocked([$inst getName])]} {
      continue
    }
    foreach anchor $anchor_points {
      if {[distance $inst $anchor] <= [um 300]} {
        incr count
        break
      }
    }
  }
  puts "spare $kind with a reachable output within 300 um of the register file: $count"
}

# A used spare is logic from now on, so it loses the dont-touch mark that kept repairs away. Its
# group's tie net keeps the mark.
proc connect {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set marked [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $marked
  }
  $iterm connect $net
  set pin_name "[$inst getName]/$pin"
  if {$old ne "NULL"} {
    lappend ::removed([$old getName]) $pin_name
  }
  lappend ::added([$net getName]) $pin_name
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# EDGE DETECTOR AND FSK KEY
# level = raw ^ TRIGPOL feeds the buffer, so the FSK key and the edge gate take it as before. The
# edge gate's trig_last input becomes trig_last ^ TRIGPOL, so both samples carry one polarity.
set flop [free_spare flop $listtrig]
set level_xor [free_spare xor2 $level_buffer]
set last_xor [free_spare xor2 $rise_gate]
set polarity [new_net eco_trig_polarity]
set polar_level [new_net eco_trig_level]
set polar_last [new_net eco_trig_last]

connect $level_xor A $raw_level
connect $level_xor B $polarity
connect $level_xor X $polar_level
connect $level_buffer A $polar_level
foreach iterm $scan_inputs {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $raw_level
}

connect $last_xor A $last_level
connect $last_xor B $polarity
connect $last_xor X $polar_last
connect $rise_gate A $polar_last

# TRIGPOL FLOP
# Not stitched into a chain, so its scan inputs keep their tie. Its clock is the group's clk tap.
set hold_mux [free_spare mux2 $flop]
set polarity_next [new_net eco_trig_polarity_next]
connect $hold_mux S $ctrl_accept_n
connect $hold_mux A0 $write_data_14
connect $hold_mux A1 $polarity
connect $hold_mux X $polarity_next
connect $flop D $polarity_next
# The core reset reaches the configuration flops through a tree of buffers, each within the
# fanout limit of 8. The nearest branch with room for one more load takes the flop.
set core_reset ""
foreach inst [$block getInsts] {
  if {![string match {u_core.u_regs.cfg_*} [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} {
    continue
  }
  set net [pin_net $inst RESET_B]
  if {[[driver $net] getMaster] eq [[ord::get_db] findMaster sg13g2_tiehi]} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads >= 8} {
    continue
  }
  set reach [distance $inst $flop]
  if {$core_reset eq "" || $reach < [lindex $core_reset 1]} {
    set core_reset [list $net $reach]
  }
}
if {$core_reset eq ""} {
  fail "no branch of the core reset with room for a load"
}
set core_reset [lindex $core_reset 0]
connect $flop RESET_B $core_reset
connect $flop Q $polarity

# READ DATA
# ID reads 0xDD52, so bit 0 falls and bit 1 rises, and CTRL bit 14 returns TRIGPOL.
# read = exec & ~table_read & ~cmd_write, id = read & addr[3:2] == 0 & ~NAND2(high, low),
# ctrl = read & addr == 1.
set middle_gate [free_spare nor2 [register "u_core.u_regs.cmd_addr\\\[3\\\]\$_DFFE_PP_"]]
set read_gate [free_spare mux2 [driver $read_exec]]
set middle_nand [free_spare nand2 $read_flop(0)]
set id_gate [free_spare nor2 $read_flop(0)]
set ctrl_and [free_spare and2 $read_flop(14)]
set read_middle [new_net eco_read_middle_zero]
set read_enable [new_net eco_read_enable]
set read_middle_n [new_net eco_read_middle_n]
set read_id [new_net eco_read_id]
set read_ctrl [new_net eco_read_ctrl]

connect $middle_gate A $address(2)
connect $middle_gate B $address(3)
connect $middle_gate Y $read_middle
connect $read_gate S $command_write
connect $read_gate A0 $read_exec
connect $read_gate X $read_enable
connect $middle_nand A $read_enable
connect $middle_nand B $read_middle
connect $middle_nand Y $read_middle_n
connect $id_gate A $high_low_id_n
connect $id_gate B $read_middle_n
connect $id_gate Y $read_id
connect $ctrl_and A $read_enable
connect $ctrl_and B $address_ctrl_read
connect $ctrl_and X $read_ctrl

foreach {bit select value} [list 0 $read_id "" 1 $read_id $tie_high 14 $read_ctrl $polarity] {
  set mux [free_spare mux2 $read_flop($bit)]
  set next [new_net eco_read_next_$bit]
  connect $mux S $select
  connect $mux A0 $read_next($bit)
  if {$value ne ""} {
    connect $mux A1 $value
  }
  connect $mux X $next
  connect $read_flop($bit) D $next
}

# RECORD
set record [open $out/spares_used.tsv w]
puts $record "spare\tcell\tx_um\ty_um\tjoins\tdistance_um\tnets"
foreach row $used_rows {
  lassign $row inst anchor reach
  lassign [center $inst] x y
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $record [join [list [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $anchor [ord::dbu_to_microns $reach] [join $nets ,]] "\t"]
}
close $record
puts "spares used: [llength $used]"

# Every net whose pins changed, with the pins that left and joined it, for the routing stage.
set record [open $out/changed_nets.tsv w]
puts $record "net\tstate\tremoved\tadded"
foreach name [lsort -unique [concat [array names removed] [array names added]]] {
  set state [expr {[string match eco_* $name] ? "new" : "changed"}]
  set gone [expr {[info exists removed($name)] ? [join $removed($name) ,] : "-"}]
  set joined [expr {[info exists added($name)] ? [join $added($name) ,] : "-"}]
  puts $record [join [list $name $state $gone $joined] "\t"]
}
close $record

# Pin types of the libraries as revision A's database has them. The flow marked clock pins from
# Liberty, and a database read back from DEF takes them from the LEF alone.
set record [open $out/pin_types.tsv w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      puts $record "[$master getName]\t[$mterm getName]\t[$mterm getSigType]"
    }
  }
}
close $record

write_db $out/7_1_patch.odb
write_def $out/7_1_patch.def
