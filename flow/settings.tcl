# Flow settings

# Design
set design_top ime_top
set clock_port clk
# Registers are found through their clock, so that the spare flops, whose clock pins are tied, stay out of every mean
set clock_name clk
set thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# Speed grade: the clock frequency in MHz and the period in ps, from the make variable GRADE
# Each grade has a sign-off configuration and limits of its own.
source constraints/ime_grade.tcl
set signoff_name [expr {$grade_mhz == 1000 ? "ime" : "ime_$grade_mhz"}]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_lefs [lmap master $macro_masters {string cat $platform_dir/lef/$master.lef}]
set macro_libs [lmap master $macro_masters {string cat $lib_dir/$master.lib}]

# Liberty by corner
# The SRAMs have only a typical view, so it stands in at every corner with a derate in the SDC.
# SIMPLE comes first because ABC drops a first library of fewer than three cell classes.
set corner_libs(slow) [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set corner_libs(fast) [list \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib]
set corners {slow fast}

# SLVT views
# LVT is the base flavour. SLVT is read at every stage but barred until setup repair after the clock tree.
set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set slvt_cells *_ASAP7_75t_SL
set slvt_share_limit 0.28
set slvt_libs(slow) [lmap lib $corner_libs(slow) {string map {_LVT_ _SLVT_} $lib}]
set slvt_libs(fast) [lmap lib $corner_libs(fast) {string map {_LVT_ _SLVT_} $lib}]

# Typical views for the clock slew limit
set typical_libs [lmap lib [concat $corner_libs(slow) $slvt_libs(slow)] {string map {_SS_ _TT_} $lib}]

# Cells the tools must not pick
# DFFHQx4 and DFFLQx4 have no scan twin. The others are the kit's own exclusions.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# Synthesis
# Both grades map for 1.0 ns. Mapping for the 1.25 GHz grade's 0.8 ns (trials trial-1250-a to trial-1250-g) gave
# the registers s9_center_y[1] and [2] 25 sinks after route, over the fan-out target of 24, where 1.0 ns gives 23;
# the loop stages, which alone gain from it, kept over 95 ps of slack at 0.8 ns either way.
set abc_delay_ps 1000
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set reset_net reset_n
set reset_and_cell AND2x2_ASAP7_75t_L
set reset_or_cell OR2x2_ASAP7_75t_L
set reset_inverter_cell INVx1_ASAP7_75t_L

# Floorplan
set core_utilization 0.54
set core_aspect_ratio 1.5
set core_margin 2.16
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Macro plan, west to east
# Each entry is the wrapper instance, its orientation, and the share of the free width in the gap to its west.
# MY faces the pins east and R0 faces them west, so every pin edge looks into a channel.
set macro_plan {
  {u_cur_even  MY 0}
  {u_cur_odd   R0 3}
  {u_ref_ee    MY back}
  {u_ref_eo    R0 4}
  {u_ref_oe    MY 4}
  {u_ref_oo    R0 4}
  {u_line      R0 3}
}
set channel_min_width 10.0

# Pins by edge
set pin_sides {
  north {ref_valid ref_first ref_row_start ref_row_tag* ref_ready ref_data*}
  west  {cur_valid cur_first cur_row_start cur_row_tag* cur_ready cur_data* cmd_valid cmd_ready cmd_data*}
  east  {result_valid result_ready result_data*}
  south {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set pin_layer(north) M5
set pin_layer(south) M5
set pin_layer(west) M4
set pin_layer(east) M4

# Routing layers
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set max_routing_layer M7
set supply_layers {M8 M9}
set supply_pin_layer M9

# Power grid
# Power and ground M9 straps alternate every 2.7 um, so the narrowest row between two macros meets both.
set supply_net VDD
set ground_net VSS
set rail_width 0.018
set strap_width(M9) 0.4
set strap_pitch(M9) 5.4
set strap_offset(M9) 1.2
set strap_width(M8) 0.5
set strap_pitch(M8) 10.8
set strap_offset(M8) 2.5
set via_stack_columns 2
set slow_voltage 0.63
# SRAM power for the drop estimates, scaled with the access rate at the faster grade
set macro_power_mw [dict get {1000 {fakeram_256x128 4.0 fakeram_256x64 2.0} 1250 {fakeram_256x128 5.0 fakeram_256x64 2.5}} $grade_mhz]

# Scan
set scan_chain_count 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Placement
set flow_sdc constraints/ime_flow.sdc
set clocked_checkpoints {6_cts 7_groute 8_droute final}
set place_density 0.66
set place_padding 1

# Spare cells
# Groups sit on a lattice at most 30 um apart in each region of standard cells, so that every cell has a whole group
# within about 21 um plus the group's own width. A group holds what a small fix is built from on metal only: NAND2 and
# NOR2 for any gate, inverters, AOI22 and OAI22 for a select or a wide term, XOR2 and XNOR2 for a compare or a count
# bit, a buffer of drive 4 for a load or a repeater, and two scan flops for a state bit or a retimed signal. Inputs
# are tied low by tie cells that each serve one part, and outputs stay open.
set spare_pitch 30.0
set spare_channel_min 6.0
set spare_row_length 3.0
set spare_tie_cell {TIELOx1_ASAP7_75t_L L}
set spare_mix {
  {NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
   NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L}
  {AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
  {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
}
set spare_prefix spare_

# Clock tree
# Clock wires are estimated on M5, since the tree's trunks route on M4 to M7, instead of the kit's mean of all layers.
# The tree builder picks its own sink clusters. Clusters of 20 within 50 um spread the register latencies 33 ps wider.
# A leaf net reaches at most 40 um. An SRAM is clocked at most 10 ps after the registers' mean latency, found in
# at most six passes of measurement. A clock gate whose registers lie over 10 ps from the ungated registers' mean is
# moved one buffer stage toward it, in at most four passes.
# The clock report holds the data ports' registers to the mean arrival.
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L}
# At 1.0 GHz a leaf buffer whose net loads at most 12 fF, and a clock gate's own buffer, are BUFx4f, which drives nine
# register clock pins as fast as a BUFx12 at a third of its internal power. A leaf left without registers by the reach
# repeaters is removed with its dummy loads. The 1.25 GHz grade meets its power target with BUFx12 leaves and keeps
# them, since the smaller leaves move each leaf's latency by a few ps and its setup margin is the thinner.
set clock_leaf_buffer [expr {$grade_mhz == 1000 ? "BUFx4f_ASAP7_75t_L" : ""}]
set clock_leaf_load 12
set clock_slew_limit 60
set clock_leaf_reach 40
set sram_clock_tolerance 10
set sram_clock_passes 6
set clock_gate_tolerance 10
set clock_gate_passes 4
set data_ports {ref_* cur_* cmd_* result_*}

# Timing repair, in ps
# The SRAM inputs need about 50 ps of hold, which takes up to five buffers an input, so the buffer budget is raised.
# Hold repair may use the kit's HB delay cells, which its list of weak cells bars elsewhere.
set setup_margin 10
# Hold is repaired to the margin at the tree and at global route. Up to sign-off, endpoints within 20 ps of hold at
# global route lost 9.1 ps at the 0.1% point and 18.4 ps at worst (scripts/hold_shift.tcl, on a trial with chains
# stitched by clock gate), mostly on long links whose wire delay the global-route estimate overstates. 12 ps keeps
# about 3 ps for nearly all of them. A scan link whose flops share a leaf net rarely needs a hold buffer, since its
# clock-to-QN still covers the margin.
# The 1250 MHz grade started at 20 ps, above the 13.1 ps of shift that release 1.2 measured (run signoff-dd6dabc),
# and gives each class of endpoint a margin above its own worst shift, for endpoints within 20 ps of the margin at
# global route. Scan inputs lost 7.5 ps on release 1.2 and 9.2 ps on the grade's first routed run (trial-1250-g),
# and keep 12 ps: at 20 ps they took 3,602 hold buffers on trial trial-1250-a, against 285 on release 1.2. SRAM
# inputs lost 13.1 and 11.0 ps, other endpoints 11.2 and 10.8 ps, and take 16 ps: at 20 ps, trial trial-1250-e held
# 2,387 hold buffers, over the bar of 2,000. Input port registers lost 5.1 and 9.3 ps, and the flow reads their hold
# 4.5 ps better than sign-off does (trial-1250-g), because one session of both corners counts the budgets from one
# register for both, while sign-off takes the register nearest the fast corner's own mean. They take 15 ps, since
# their hold cells cost about 2.4 times their fast-corner delay at the slow corner, where the refill inputs have
# little to spare.
set hold_margin [dict get {1000 12 1250 16} $grade_mhz]
set scan_hold_margin [dict get {1000 12 1250 12} $grade_mhz]
set port_hold_margin [dict get {1000 12 1250 15} $grade_mhz]
# Input port paths end their repair with the HB2 delay cell alone. On trial trial-1250-d the refill inputs needed
# about 49 ps at the fast corner, and the repair's own pick, HB4, gave 35 ps a step, so two steps cost 166 ps at the
# slow corner, where 156 ps was left. HB2 alone (trial-1250-e) met both checks, with four cells on a path. So the
# delay cells repair to one HB2 step, 15 ps, short of the margin, and HB2 takes the rest.
set port_hold_cells HB2xp67_ASAP7_75t_L
set port_hold_step 15
set data_input_ports {ref_valid ref_first ref_row_start ref_row_tag* ref_data* cur_valid cur_first cur_row_start
  cur_row_tag* cur_data* cmd_valid cmd_data* result_ready}
set repair_buffer_percent 40
set hold_cells HB*_ASAP7_75t_L

# Routing
# M1 carries the cell pins and rails, so signals route from M2. The tree routes on M4 to M7 with the SRAM clock pins.
set signal_route_layers M2-M7
set clock_route_layers M4-M7
set route_adjustment 0.25
set rcx_rules $platform_dir/rcx_patterns.rules

# Fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Streaming
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
