source flow/load.tcl
set out $::env(REVB_FLOW)

# Revision B's database is read from the spliced DEF, which holds revision A's wiring, fill and
# placement as they were, with the new branches and the fill cleared beside them.
read_def $out/7_2_route.def

# Pin types as in revision A's database (eco/patch.tcl).
set table [open $out/pin_types.tsv]
set changed 0
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] master_name mterm_name type
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$master findMTerm $mterm_name] eq "NULL"} {
    puts "ECO-ERROR no pin $master_name/$mterm_name"
    exit 1
  }
  set mterm [$master findMTerm $mterm_name]
  if {[$mterm getSigType] ne $type} {
    $mterm setSigType $type
    incr changed
  }
}
close $table
puts "library pin types set as in revision A: $changed"
write_db $out/7_final.odb
write_def $out/7_final.def
write_verilog $out/7_final.v

# OPENS AND ANTENNAS
check_antennas -report_file $out/reports/antenna.rpt
