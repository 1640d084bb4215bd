# ----------------------------------------------------------------
# floorplan.tcl  Outline, rows, tracks and scan flops
# ----------------------------------------------------------------

source flow/common.tcl

# ================================================================
# Netlist
# ================================================================
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corners
read_verilog $build_dir/1_synth.v
link_design $design_name
source $platform_dir/setRC.tcl
read_constraints
check_constrained

# ABC buffers
set abc_buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" *]
puts "ABC buffers: [llength $abc_buffers]"
if {[llength $abc_buffers]} { remove_buffers $abc_buffers }

# ================================================================
# Outline and rows
# ================================================================
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name

# The kit's own tracks miss the cells' grid, so every signal layer
# gets the cell pitch in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ================================================================
# Scan flops
# ================================================================
# Flops become scan flops here, because scan_replace crashes once the
# power grid exists. Their scan pins are connected by the stitcher.
scan_replace

report_stage 2_1_floorplan
write_db $build_dir/2_1_floorplan.odb
