# Extraction of a routed database in a session of its own
# Extraction drops the router's patches from the database it works on, so the stage that
# reads these parasitics loads the routed database afresh. EXTRACT_INPUT names the
# checkpoint, EXTRACT_OUTPUT the parasitics file, both in the build folder.
source flow/common.tcl
read_lef $tech_lef
read_lef $std_lef
foreach lef [list {*}[macro_lefs] {*}$block_lefs] {
  read_lef $lef
}
read_db $out/$::env(EXTRACT_INPUT)
# The cut resistances that sign-off's extraction gives the kit's vias, in ohms a cut. The
# technology LEF's own values are lower, and the register tree's short nets, which carry
# many vias, then read up to 0.1 ns early at slow.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$::env(EXTRACT_OUTPUT)
