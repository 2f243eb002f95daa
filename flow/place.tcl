# Global placement
source flow/common.tcl
open_checkpoint 4_scan
read_sdc $flow_sdc
set_wire_parasitics
set_dont_use_cells

# Place for timing
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# Stitch the scan chains by placement
source flow/stitch.tcl

# Place the spare cell groups
source flow/spares.tcl

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Connect the supplies of new buffers
global_connect

# Save
save_checkpoint 5_place
