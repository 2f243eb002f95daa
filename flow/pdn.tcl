# Power grid
source flow/common.tcl
open_checkpoint 2_floorplan

# Connect supply pins
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power $supply_net -ground $ground_net

# Rails and M9 straps for the standard cells
# The M9 straps are the block's supply pins. They reach the rails by via stacks, and M3 to M7 carry no strap.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width(M9) -pitch $strap_pitch(M9) -offset $strap_offset(M9)

# Stack vias from the M9 straps to the rails
# Two cuts a stack keep each stack narrow, so that it blocks few vertical signal tracks under the strap.
# The cut pitch above M6 keeps the via arrays within the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns $via_stack_columns

# Straps over the SRAMs
# M8 runs only over the SRAMs. Over the rows it would lie parallel to the rails and hide them from the M9 vias.
define_pdn_grid -name sram -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_pg_pins
add_pdn_stripe -grid sram -layer M8 -width $strap_width(M8) -pitch $strap_pitch(M8) -offset $strap_offset(M8)

# Stack vias from the M9 straps to the SRAMs' M4 supply pins and M8 straps
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns $via_stack_columns
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

# Build and check the grid
pdngen
check_power_grid -net $supply_net
check_power_grid -net $ground_net
save_checkpoint 3_pdn
