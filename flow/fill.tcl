# Fill
source flow/common.tcl
open_checkpoint 8_droute

# Fill every gap in the rows
filler_placement $fill_cells
check_placement -verbose

# Connect the new cells' supplies
global_connect

# Save the final database and its DEF
save_checkpoint final
write_def $build_dir/final.def
