source flow/load.tcl
load_stage $::env(EXTRACT_STAGE)
source flow/names.tcl
rename_clashing_instances

# EXTRACTION
# The kit's rules and via resistances, as the sign-off extraction uses them. Extraction drops the
# router's patches from the database, so this session writes only the SPEF.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/$::env(EXTRACT_STAGE).spef
