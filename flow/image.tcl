# Layout picture
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set stage $::env(STAGE)
read_db $build_dir/$stage.odb

# Write the placement for KLayout
file mkdir $build_dir/images
write_def $build_dir/images/$stage.def

# Render it
exec $::env(PYTHON_EXE) flow/image.py $build_dir/images/$stage.def $build_dir/images/$stage.png $tech_lef {*}$cell_lefs {*}$macro_lefs >@ stdout 2>@ stderr
