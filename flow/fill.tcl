# Fill
source flow/common.tcl
open_checkpoint 9_eco

# Fill every gap in the rows
# The filler placer fills beside each Vt flavour with that flavour's fillers, so the SLVT twins are named too.
filler_placement [concat $fill_cells [lmap cell $fill_cells {regsub {_L$} $cell _SL}]]
check_placement -verbose

# Connect the new cells' supplies
global_connect

# Save the final database and its DEF
save_checkpoint final
write_def $build_dir/final.def
