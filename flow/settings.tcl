# Layout settings for orford_txg, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site_name asap7sc7p5t
set vt_base L
set vt_fast SL
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*}
set hold_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}

# Outlines
# Two outlines share the flow: the specification's (orford_txg), fixed at RTL freeze, and the
# compact derivative (orford_txg_compact) of release 1.6. OUTLINE in the environment picks one;
# the specification's is the default. Each outline was sized from the scan netlist by flow/size.tcl:
# (cells + macros) / utilization, core at 3:2 on an even number of rows, and a pin margin of
# 3.24 um east and west and 2.16 um north and south, so that the die is 3:2 too.
set outline orford_txg
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
  set outline $::env(OUTLINE)
}
set outlines {
  orford_txg {
    target_utilization 0.52
    die_area {0 0 240.570 160.380}
    core_area {3.240 2.160 237.330 158.220}
  }
  orford_txg_compact {
    target_utilization 0.625
    die_area {0 0 221.130 147.420}
    core_area {3.240 2.160 217.890 145.260}
  }
}
if {![dict exists $outlines $outline]} {
  error "settings: no outline $outline"
}
set target_utilization [dict get $outlines $outline target_utilization]
set die_area [dict get $outlines $outline die_area]
set core_area [dict get $outlines $outline core_area]
set core_aspect 1.5
set pin_margin_x 3.24
set pin_margin_y 2.16

# Macro rows
set macro_channel 7.0
set macro_back_gap 0.216
set macro_halo_x 3.6
set macro_halo_y 2.16
# The rows stand back from the core's north and south edges, leaving four rows of cells beyond the
# halo, where spare islands sit at the far end of each pin channel: the read data pins lie 24 to
# 42 um deep in the channels, out of the spares' reach from the logic band alone. At 2.70 um the
# row cutting around the halo left no row there.
set macro_edge_gap 3.24
# The two tag pairs stand 8.1 um apart so that each macro has straps of its own above it: stacked
# at 0.54 um they shared them, and the cluster was the grid's worst drop.
set tag_stack_gap 8.1
# Width under which the slot beside the lookup queue takes no cells
set narrow_slot 8.0
set north_row {u_cache.u_bank00 u_cache.u_bank01 u_cache.u_bank02 u_cache.u_bank03
               u_cache.u_bank04 u_cache.u_bank05 u_cache.u_bank06 u_cache.u_bank07}
set south_row {u_stitcher.u_stage_lo u_stitcher.u_stage_hi u_cache.u_bank08 u_cache.u_bank09
               u_cache.u_bank10 u_cache.u_bank11 u_cache.u_bank12 u_cache.u_bank13}
set tag_cluster {u_cache.u_tag0 u_cache.u_tag1 u_cache.u_tag2 u_cache.u_tag3}
set lookup_queue u_walker.u_lookup_queue
set north_orient {R180 MX}
set south_orient {MY R0}

# Monitor keep-out
set keepout_size 12.0
set keepout_layers {M1 M2 M3}
set keepout_rail_gap 0.54

# Pins
set pin_layer_h M4
set pin_layer_v M5
set west_pins {dsc_* dma_* pay_*}
set east_pins {out_*}
set north_pins {fil_*}
set south_pins {clk rst_n scan_* rng_*}

# Taps
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_width 0.12
# M5 at 2.7 um puts five straps of each net across a 14.6 um tag macro; at 5.4 um the tag
# cluster dropped 21.5 mV (3.08%), since each of those macros draws about 3.7 mW in 88 um2.
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 5.4
# M8 and M9 carry no signals, so their straps take the kit's widest, 2 um. From 1.6 um that cut
# the worst drop from 2.99% to 2.37%, because the current spreads over them from bumps 43 um apart.
set m8_width 2.0
set m8_pitch 10.8
set m9_width 2.0
set m9_pitch 10.8
set m67_cut_pitch 0.078
set m89_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_chains 8
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Synchronizer first stages by name; the netlist may escape the brackets of a bit index
set sync_first_stage {\.stage1(\\?\[[0-9]+\\?\])?(\$.*)?$}
# Height of the serpentine bands that order the flops of a chain
set scan_band 10.8

# Placement
set place_density 0.62
set slvt_cap 0.28

# Clock tree
# Targets at SS. The clock pins sit on the south edge, some 300 um of tree from the farthest
# register, so the insertion delay may reach 380 ps. Skew stays within 30 ps, which keeps the
# port registers within 30 ps of the mean arrival that the port budgets count from.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30
# The macros' clock gates take their clock two tree levels above the leaves beside them, through
# a buffer, which puts the macros about 30 ps at SS ahead of the registers' level
set macro_clock_lead 2
# A macro's clock gate drives the wire to the macro itself, in place of a tree buffer
set macro_clock_gate ICGx4_ASAP7_75t_L
set cts_insertion_target 380
# Port registers further than this from the mean arrival move to a leaf within the window of it
set port_register_offset 20
set port_leaf_window 10
set port_leaf_reach 30

# Routing
# Hold is repaired on the global routes to a margin of 5 ps, and once more in the ECO stage on the
# detailed routes, extracted as sign-off extracts them. The ECO's 6 ps is left for the chip's flat
# timing of the slices, which can read hold inside a block 4 to 6 ps worse than the block alone.
set hold_margin 5
set eco_hold_margin 6
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.15 M7 0.15}

# Extraction
# Cut resistances in ohms: the kit's setRC.tcl for V1 to V8, and V9 as V8. Sign-off's extraction
# sets the same.
set cut_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Finishing
set fill_cells {}
foreach vt [list $vt_base $vt_fast] {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# A trial netlist before RTL freeze brings its own outline
if {[info exists ::env(TRIAL_OUTLINE)]} {
  source $::env(TRIAL_OUTLINE)
}

# Spare cells
# One of each kind in an island, with a tie cell for the inputs. The flop is a scan flop on the
# root clock and in a chain, so that using it needs no new clock or scan wiring.
set spare_kinds {
  inv INVx2 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
  aoi21 AOI21x1 oai21 OAI21x1 ao22 AO22x1 xor2 XOR2x1 xnor2 XNOR2x1 flop SDFHx1
}
set spare_tie TIELOx1
set spare_pitch 24.0
set spare_search 12.0
set spare_spacing 12.0
set spare_dense_spread 6.0
set spare_dense {
  cache_fill {u_cache.rsp_data_q* u_cache.rsp_err_q* u_cache.counts_hold* u_cache.req_data_q*
              u_cache.beat* u_cache.state* u_cache.wb_outstanding*} 4
  sequencer {u_cipher.seq* u_cipher.ct_seq_after* u_cipher.transport_seq* u_cipher.end_offset*
             u_cipher.reclen* u_cipher.length*} 3
  tag_inserter {u_tag.st_* u_tag.phase* u_tag.tail_valid* u_tag.item_* u_tag.head_token*} 3
}
# Every logic cell must lie within this Manhattan distance of a spare of each kind, and every
# macro data pin (wd_in, rd_out) within it of a spare of each data kind
set spare_reach 30.0
# Islands are added where logic of the first placement lies beyond the reach less this margin
set spare_fill_margin 4.0
set spare_fill_limit 12
set spare_data_kinds {inv buf nand2 nor2 and2 or2 aoi21 oai21 ao22 xor2 xnor2}
# A spare flop takes the leaf net of an ungated register within this distance; a farther one
# takes the leaf net of its scan neighbour, behind that register's clock gate
set spare_clock_reach 30.0
# Spare cells as a share of placed cells, in percent
set spare_share {1.0 2.0}
