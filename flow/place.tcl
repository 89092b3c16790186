# Placement stage

set flow_dir [file dirname [info script]]
source $flow_dir/load.tcl
read_db $::env(FLOORPLAN_ODB)
read_sdc $::env(SDC_FILE)
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set out $::env(OUT_DIR)

# Global placement, timing-driven
global_placement -timing_driven -density $placement_density
write_db $out/global.odb
write_def $out/global.def

# Drop the regions once their cells stand in them. Repair and clock buffers join no group, and the legalizer
# kept them out of the regions, 30 to 40 um from their loads.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# ECO spares near the cells that the ECOs change, then the chains, which take in the spare flops
source $flow_dir/spares.tcl
source $flow_dir/spares_keep.tcl
pad_spares $spare_padding_sites

# Scan chains by the global placement
source $flow_dir/scan_stitch.tcl

# A buffer at every port that switches, the scan ports included now that they are live
buffer_ports -inputs -outputs

# Electrical repair, then setup repair on placement wires
estimate_parasitics -placement
repair_design
repair_timing -setup
write_db $out/repaired.odb
write_def $out/repaired.def

# Legalize
detailed_placement
check_placement -verbose
optimize_mirroring

report_spare_sites $out/spare_sites.rpt $spare_region_margin

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
puts "place: done"
