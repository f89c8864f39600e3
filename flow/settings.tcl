set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# views
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_lef $pdk_ref/sky130_sram_macros/lef/$sram.lef
set sram_lib $pdk_ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
set sram_model $pdk_ref/sky130_sram_macros/verilog/$sram.v
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set setup_corner ss_100C_1v60
set typical_corner tt_025C_1v80
set hold_corner ff_n40C_1v95

# synthesis
# ABC's own script against a delay target (area) gave 48,832 cells, against
# 67,505 from the delay-first script (delay, S1). Repair at the clock tree closed
# the slower adders that it leaves (S3). The target keeps 5.3 ns of the
# period for clock-to-output, setup, uncertainty and wires.
set synth_mapping area
set synth_delay_target 7500

# floorplan
set core_utilization 0.45
set core_aspect 1.5
set core_margin 10.0
set edge_strip 20.0
set macro_halo 5.0
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_cell sky130_fd_sc_hd__decap_3
set tap_distance 14

# The routing grid suits a macro whose top edge lies 0.8 um above a
# multiple of 6.9 um, and the macros are moved inward to the next such edge.
set macro_top_pitch 6.9
set macro_top_offset 0.8

# Each row lists its banks west to east with their orientations. The north
# row faces its port-0 pins south and the south row north, and neighbours are
# mirrored so that control pins face a shared channel.
set macro_rows {
  north {u_tx_arb0 MY u_tx_arb1 R0 u_tx_arb2 MY u_tx_arb3 R0}
  south {u_rx_arb0 R180 u_rx_arb1 MX u_rx_arb2 R180 u_rx_arb3 MX}
}

# pins by edge
# A span is part of an edge: the centre band between the macro rows (or its
# north or south half) on the east and west edges, and the mouth of one
# south-row channel on the south edge.
set pin_groups {
  lanes_transmit {edge east span band_north ports {lane_tx_data* lane_tx_first* lane_tx_valid* lane_tx_ready*}}
  lanes_receive {edge east span band_south ports {lane_interval_start lane_rx_data* lane_rx_first* lane_rx_valid* lane_rx_ready*}}
  host_transmit {edge west span band_north ports {s_axis_*}}
  host_receive {edge west span band_south ports {m_axis_*}}
  apb {edge south span channel_west ports {pclk presetn apb_*}}
  clock_test {edge south span channel_centre ports {clk rst_n test_mode scan_en scan_in* scan_out*}}
  ack_out {edge south span channel_centre ports {ack_out_*}}
  ack_in {edge south span channel_east ports {ack_in_*}}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2

# power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 54.28
set met5_pitch 27.2
set feed_length 5.0

# placement
# At 0.5 the receive window overflowed global routing at the south banks'
# pin edge, and at 0.35 it routed with no overflow.
set place_density 0.35
# Without routability-driven placement, global routing ended with 199
# overflows (G10), one track each on the horizontal layers, almost all in
# the receive window's logic above the south banks. This mode inflates the
# cells where its routing estimate overflows.
set place_routability_driven 1
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# scan
# Chains are numbered in this order, 15 for clk and one for pclk. A sector
# is walked in rings of this width.
set scan_domains {clk 15 pclk 1}
set scan_band 20.0
set scan_out_gate sky130_fd_sc_hd__and2_1

# clock trees
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 20
set clock_cluster_diameter 60
# Repair aims past zero by these margins, since the routed wires differ from
# the estimates (E10: 0.21 ns of setup lost to the reroute and its diodes,
# and hold left at +0.3 ps at ff).
set setup_margin 0.3
set hold_margin 0.1
set eco_setup_margin 0.1
set hold_delay_cell sky130_fd_sc_hd__dlygate4sd1_1

# routing
# At 0.3 on met1 the global routes used 37% of met1 and 8% of met4, and the
# detailed router's first pass left 51,000 shorts on met1. More of met1 and
# met2 is held back, so the long wires move up to met3 and met4.
set route_layer_adjustments {met1 0.5 met2 0.35 met3 0.1 met4 0.05}
set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {
  sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
}
set route_threads 8

# The kit's probe cells carry metal on every layer, and its lpflow cells are
# for other power domains.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
}

proc cell_lib {corner} {
  global pdk_ref
  return $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}

proc read_views {} {
  global tech_lef cell_lef sram_lef corners sram
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef

  # The macro has only a typical view. Its run-time copies, one for each
  # corner under its own library name and without the 0.04 ns pin limit,
  # stand in at every corner.
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [cell_lib $corner]
    read_liberty -corner $corner $::env(LAG_BUILD)/lib/${sram}_$corner.lib
  }
}

proc check_supply_pins {stage} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected]} {
    error "$stage: [llength $unconnected] supply pins are unconnected, the first [lindex $unconnected 0]"
  }
}

proc report_stage_timing {stage} {
  global reports setup_corner hold_corner
  set report [open $reports/${stage}_timing.txt w]
  puts $report "setup wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
  puts $report "setup tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
  puts $report "hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
  puts $report "hold tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns"
  puts $report "cell area [format %.0f [expr {[rsz::design_area] * 1e12}]] um2"
  close $report
  report_checks -path_delay max -scenes $setup_corner -group_path_count 5 \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes $hold_corner -group_path_count 5 \
    -format full_clock_expanded > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}

# One delay cell in front of every endpoint whose hold slack is at or below
# the target, a round at a time, at most three rounds. Returns the number of
# cells. On extracted parasitics the estimate is not redone, since it would
# replace them; the resizer estimates the new nets itself.
proc delay_hold_endpoints {prefix {estimate 1} {target 0}} {
  global hold_delay_cell
  set count 0
  for {set round 0} {$round < 3} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $target \
      -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} break
    foreach end $ends {
      insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_property $end endpoint] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      incr count
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  return $count
}

# The nets in touched lose their stored wires, so that the router routes
# them again, and so does every net whose stored wire ends in an extended
# point. The router reads such wires back wrongly: in E1 it took 96 of them
# for diagonal segments (DRT-1010), and in E6 and E10 it found no access
# point on reset pins of such nets (DRT-1231), though its pin access gave
# them three. Returns the number of nets.
proc clear_wires {touched} {
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        dict set touched [$net getName] $net
        break
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

proc open_stage {database} {
  global dont_use_cells platform signal_layers clock_layers
  read_views
  read_db $database
  set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]
  source $platform/setRC.tcl
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  return [ord::get_db_block]
}
