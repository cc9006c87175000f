# Symi-DE flow settings

# Design
set top symi_de

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# LVT is the base flavor for flops, clock buffers and logic. SLVT is loaded
# only so that setup repair after the clock tree can swap critical cells to
# it, under the 32% cap; every earlier step keeps it out through dont_use.
set base_flavor L
set fast_flavor SL
set flavors [list $base_flavor $fast_flavor]
set lib_groups {
  AO     211120 gz
  INVBUF 220122 gz
  OA     211120 gz
  SEQ    220123 {}
  SIMPLE 211120 gz
}

# Macros, typical-only views
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram_32x46 fakeram7_64x28}

# Library files of a corner (SS, FF) and flavor (L, SL)
proc liberty_files {corner flavor} {
  global lib_dir lib_groups
  set files {}
  foreach {group stamp zip} $lib_groups {
    set name asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$stamp.lib
    if {$zip ne ""} {
      append name .$zip
    }
    lappend files $lib_dir/$name
  }
  return $files
}

proc seq_liberty_file {corner flavor} {
  return [lsearch -inline [liberty_files $corner $flavor] *_SEQ_*]
}

proc macro_liberty_files {} {
  global lib_dir macro_masters
  return [lmap master $macro_masters { file join $lib_dir $master.lib }]
}

proc gds_files {} {
  global platform_dir flavors
  return [lmap flavor $flavors { file join $platform_dir gds asap7sc7p5t_28_${flavor}_220121a.gds }]
}

proc lef_files {} {
  global platform_dir tech_lef flavors macro_masters
  set files [list $tech_lef]
  foreach flavor $flavors {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lef/$master.lef
  }
  return $files
}

# Cells kept out of synthesis and repair
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, latches have no use
# outside lockups, and the x1p/xp sizes crowd the pins. Synthesis also
# leaves out the scan flops, which come from the swap before placement.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
}
set synth_dont_use SDF*
set fast_dont_use *_ASAP7_75t_SL

# Clocks, ps
set clk_period 1149
set host_clk_period 2000
if {[info exists ::env(CLK_PERIOD)] && $::env(CLK_PERIOD) ne ""} {
  set clk_period $::env(CLK_PERIOD)
}
set report_periods {1149 1111}

# Synthesis
# This is ABC's own delay script without its buffering pass. Placement
# buffers the high fanout nets with real wire loads instead.
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put;upsize,{D};dnsize,{D};stime,-p"
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# Floorplan
set start_utilization 0.52
set core_aspect 4.0
# Outline fixed at RTL freeze: the core that the frozen netlist (the RTL of
# 09fec73, synthesized with every register kept) gave at 52% starting
# utilization, 377.136 x 94.50 um, inside a die of 381.456 x 98.82 um
set core_rows 350
set core_sites 6984
set core_margin 2.16
set row_height 0.27
set site_width 0.054

# Macros: instance pattern, master, orientation. R0 puts the pins on the
# west edge of the macro and MY on the east edge.
set macros {
  ctx_data_0 {u_ctx_cache[./]u_data_ram_0[./]u_macro  fakeram7_128x64    MY}
  ctx_data_1 {u_ctx_cache[./]u_data_ram_1[./]u_macro  fakeram7_128x64    MY}
  ctx_tag    {u_ctx_cache[./]u_tag_ram[./]u_macro     fakeram_32x46      MY}
  desc_0     {u_desc_buffer[./]u_bank_0[./]u_macro    fakeregfile_128x64 R0}
  desc_1     {u_desc_buffer[./]u_bank_1[./]u_macro    fakeregfile_128x64 MY}
  desc_2     {u_desc_buffer[./]u_bank_2[./]u_macro    fakeregfile_128x64 R0}
  desc_3     {u_desc_buffer[./]u_bank_3[./]u_macro    fakeregfile_128x64 MY}
  pending_0  {u_pending[./]u_bank_0[./]u_macro        fakeram7_64x28     R0}
  pending_1  {u_pending[./]u_bank_1[./]u_macro        fakeram7_64x28     MY}
  pending_2  {u_pending[./]u_bank_2[./]u_macro        fakeram7_64x28     R0}
  pending_3  {u_pending[./]u_bank_3[./]u_macro        fakeram7_64x28     MY}
  sq_state_0 {u_sq_table[./]u_state_ram_0[./]u_macro  fakeram_256x64     R0}
  sq_state_1 {u_sq_table[./]u_state_ram_1[./]u_macro  fakeram_256x64     R0}
}

# Keep-out ring around every macro, and the placeable channel in front of
# its pins for the pin logic and about five hold buffers an input.
set macro_halo 1.08
set pin_channel 5.4

# Pins by edge
set pin_edges {
  north {db_* dma_req_* dma_rsp_*}
  south {tx_desc_* tx_cpl_*}
  west  {ctx_*}
  east  {clk rst_n host_clk host_rst_n test_mode scan_*}
}
set pin_layers_horizontal M4
set pin_layers_vertical M5

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Power grid and taps
set supply_pin_layer M8
set tap_distance 25

# Scan: twin of each flop, chains per clock, and the synchronizer first
# stages, which never end a chain
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_chains {clk 15 host_clk 1}
set sync_first_stages {*sync.stage_1*}

# Placement
set place_density 0.62

# Clock tree
# The platform's clock wire model is 51 ohm/um, against 19 on M5 where the
# tree is routed.
set clock_wire_layer M5
# The tree builder heads every gated net's tree with the root buffer too.
# With BUFx24 there, flow-3's trees held 1,604 BUFx24, 633 of them in the
# 60 x 30 um of the send-queue table's per-queue clock gates (85% of that
# area taken), where detailed routing left 95% of its markers.
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_pins {clk rclk wclk}
set unregistered_ports {clk host_clk rst_n host_rst_n scan_en test_mode}

# Hold repair after the tree: margin in ps, and the delay cells that it may
# use beside the buffers, which the *xp* pattern above bars elsewhere. On
# the repaired tree of flow-3 they took hold repair from 6,341 cells to
# 2,887, for 27 ps of setup slack at 1,149 ps.
set hold_margin 6
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
# Global routing keeps back half of M2 and 30% of M3 for pin access, and 5%
# above. With 5% on every layer the detailed router still had 77,574
# markers after two passes, most of them on M2 to M4 (flow-2). At the
# platform's 25% on every layer the send-queue table's rows overflowed M4
# and M6 (flow-1).
set routing_adjustments {M2 0.5 M3 0.3 M4 0.05 M5 0.05 M6 0.05 M7 0.05}

# Fill, widest first
set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
}
