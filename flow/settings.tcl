# Settings of the project's own flow stages, read by every stage and check

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set synth_odb $build_dir/orfs/results/asap7/sesia_fcp/base/1_synth.odb
file mkdir $build_dir/reports

# Floorplan
# The outline is frozen with the RTL (specification, Floorplan): the frozen
# netlist at 54% starting utilization.
set target_utilization 0.54
set core_aspect 2.0
set die_width 117.72
set die_height 235.44
set core_margin_x 1.08
set core_margin_y 2.16
set macro_halo 2.0

# Macro arrangement: rows puts the banks in one row of mirrored pairs on the
# south edge, bars turns them R90 around west-to-east channels.
set macro_arrangement [expr {[info exists ::env(MACRO_ARRANGEMENT)] ? $::env(MACRO_ARRANGEMENT) : "rows"}]
set bank_channel 22.0
set small_channel 10.0
set calendar_channel 8.0
# Share of the core height in which M2 and M4 must cross the whole width
set min_open_height 0.40
set tap_distance 25
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Macros
set bank_master fakeram_256x128
set check_master fakeram_256x64
set tag_master fakeram7_256x34
set calendar_master fakeram7_256x32
set macro_masters [list $bank_master $check_master $tag_master $calendar_master]

# Pins
set pin_layer_side M4
set pin_layer_top M5
set pin_groups {
  west  {clk_core spine_sync scan_clk noc_*}
  east  {mac_*}
  north {axi_* time_*}
  south {core_rst_n half_rst_n qtr_rst_n test_mode scan_en scan_in* scan_out*}
}

# Power grid
set rail_pitch 0.54
set strap_pitch 10.8
set strap_offset_m5 3.9
set macro_strap_pitch 2.16
set supply_strap_pitch 10.8

# Scan
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

# Placement and repair
set routing_layers M2-M7
set top_routing_layer M7
set clock_wire_layer M5
set place_density 0.60
set setup_repair_margin 10
# repair_design works to these margins (percent) under the slew and
# capacitance limits, because a routed wire gives more slew than the global
# routes estimate: up to 22% more on a net of 27 loads spread over 80 um.
set repair_slew_margin 15
set repair_cap_margin 10
# Fanout limit of the flow's repair (not of sign-off, which reads Liberty's).
# A net with many loads spread wide gets a long routed wire whose slew no
# flavour swap can mend; at most 16 loads keep it short. The synthesized
# netlist has one signal net above 16 loads, so the limit binds mainly the
# nets that repair builds.
set repair_max_fanout 16
# Port buffers: the clock ports stay as they are; test_mode gets a strong
# buffer at its pin, and every other input that reaches logic directly after
# placement repair gets a port buffer.
set clock_ports {clk_core scan_clk}
set port_buffer_master BUFx4_ASAP7_75t_L
set test_mode_port_master BUFx12f_ASAP7_75t_L
set max_placed_utilization 0.75
# Buffer trees of scan_en and test_mode
set buffer_tree_fanout 24
set buffer_tree_leaf_master BUFx4_ASAP7_75t_L
set buffer_tree_upper_master BUFx8_ASAP7_75t_L
set buffer_tree_top_master BUFx12f_ASAP7_75t_L
# RVT is kept for hold buffers, so repair before the tree uses LVT and SLVT only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R}
set sdc_func constraints/sesia_fcp_func.sdc

# Libraries
# Both corners get the macros' typical view, the only one the kit ships.
proc read_corner_libraries {} {
  global platform_dir macro_masters
  define_corners WC BC
  foreach {corner process} {WC SS BC FF} {
    foreach vt {LVT SLVT RVT} {
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
}

# One corner alone, as sign-off times it. With both corners in one session a
# divided clock gets the slow corner's latency up to its divider at the fast
# corner too, so hold is repaired one corner at a time.
proc read_one_corner {corner} {
  global platform_dir macro_masters
  set process [dict get {WC SS BC FF} $corner]
  define_corners $corner
  foreach vt {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

# Clock trees
# LVT BUFx12f throughout, on M5, as the clock plan sets out.
set clock_buffers BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 30
set clock_cluster_diameter 45
# A register leaf wider than this (x plus y, um) is cut in two after the tree
set clock_leaf_span 45

# Clock generator cells, placed in this order beside the clk_core pin
set clock_generator_offset 2.0
set clock_generator_cells {
  u_clock_gen/u_test_mux/u_inv u_clock_gen/u_test_mux/u_ao
  u_clock_gen/divider* u_clock_gen/u_match_delay0 u_clock_gen/u_match_delay1
  u_clock_gen/u_half_mux/u_inv u_clock_gen/u_half_mux/u_ao
  u_clock_gen/u_qtr_mux/u_inv u_clock_gen/u_qtr_mux/u_ao
}
set clock_trunk_master BUFx12f_ASAP7_75t_L
set divider_logic_master BUFx4_ASAP7_75t_L
set divider_inverter_master INVx4_ASAP7_75t_L
set clock_gate_master ICGx4_ASAP7_75t_L
set hold_repair_margin 15
# Paths between two clocks get this much more hold margin (ps) in repair: the
# divided trees and the clk_core tree move against each other from the
# placement estimate to the routed database, and in run 11 four clk_half to
# clk_core paths that repair had left at 15 ps missed hold at FF by 2.2 ps.
set crossing_hold_margin 15
# Hold buffers may be RVT, which gives more delay for each buffer.
set hold_dont_use_cells {*x1p*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Routing
set routing_adjustment 0.25
set routing_adjustment_m2 0.35
set detailed_route_iterations 64
set global_route_iterations 5

# Fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
