# Placed, clock-tree and routed databases of the register bank case
set out_dir $::env(CASE_DIR)
set case_dir [file dirname [info script]]/../cases/clock_tree

read_lef $::env(TECH_LEF)
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach file [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] {
  read_liberty $file
}
read_verilog $case_dir/register_bank.v
link_design register_bank
read_sdc $case_dir/register_bank.sdc
source $::env(SET_RC_TCL)

# Placement
initialize_floorplan -utilization 30 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $::env(MAKE_TRACKS)
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement
write_db $out_dir/placed.odb

# Clock tree
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list BUFx4_ASAP7_75t_R -sink_clustering_size 8
detailed_placement
write_db $out_dir/tree.odb

# Routing
set_routing_layers -signal M2-M7 -clock M2-M7
global_route
detailed_route
write_db $out_dir/routed.odb
