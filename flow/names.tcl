# The clock tree's extra leaf buffers share their names with the nets they drive, which neither a
# Verilog netlist nor a SPEF can hold. They are renamed, which changes no shape. Extraction, the
# ECO and fill each rename the same way, so the parasitics match the database that reads them.
proc rename_clashing_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename "[$inst getName]_buffer"
      incr renamed
    }
  }
  puts "instances renamed: $renamed"
}
