# GDS stream
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

# Stream the final DEF with the kit's cells
# The layer map comes from the kit's KLayout technology, read in place. Its LEF paths count from the DEF's folder,
# which would drop every via, so the LEFs are named here by their full paths.
set lefs [concat $tech_lef $cell_lefs $slvt_lef $macro_lefs]
exec $::env(PYTHON_EXE) flow/gds.py \
  --def $build_dir/final.def \
  --gds $build_dir/final.gds.partial \
  --tech $klayout_tech \
  --top $design_top \
  --lef {*}$lefs \
  --cells {*}$cell_gds \
  --empty {*}$macro_masters \
  >@ stdout 2>@ stderr
file rename -force $build_dir/final.gds.partial $build_dir/final.gds
