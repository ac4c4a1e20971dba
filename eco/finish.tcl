source flow/load.tcl
set out $::env(REVB_FLOW)

# Revision B's database is read from the spliced DEF, which holds revision A's wiring, fill and
# placement as they were, with the new branches and the fill cleared beside them.
read_def $out/7_2_route.def
write_db $out/7_final.odb
write_def $out/7_final.def
write_verilog $out/7_final.v

# OPENS AND ANTENNAS
check_antennas -report_file $out/reports/antenna.rpt
