# DESIGN
set design_name fcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/fcl"}]
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 8

# LIBRARIES
# LVT comes first, so flops, ties and clock buffers are LVT, because clock
# insertion delay and flop overhead at the slow corner take a large share of
# the 941 ps cycle.
set vt_flavors {L R}
set corner_codes {slow SS typical TT fast FF}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeregfile_32x46 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
set site_name asap7sc7p5t

# SYNTHESIS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set abc_load_ff 3.898
set clock_period_ps 941

# FLOORPLAN
set core_utilization 0.50
set core_aspect 1.25                  ;# width over height
set core_margin 2.16                  ;# eight rows between die and core
set lane_band_end 0.40                ;# east end of the lane band, share of the core width
set engine_band_end 0.80              ;# east end of the engine band
set macro_channel 8.0                 ;# between the two RAM columns of a band
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set m7_band_count 3
set m7_band_share [expr {1.0 / 3.0}]

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.480 pitch 5.4 offset 1.0}
set m8_strap {width 1.8 spacing 1.0 pitch 5.6 offset 0.5}
set m9_strap {width 1.8 spacing 1.0 pitch 5.6 offset 0.5}
set bump_pitch 50.0
set bump_pad 16.0
set supply_voltage 0.70
set peak_power_mw 80.0                ;# upper end of the peak estimate, RAMs included
set macro_power_mw {fakeregfile_32x46 1.5 fakeregfile_64x64 2.5}
set ir_grid_budget_mv 16.0

# SPARE CELLS
# Clusters for metal-only ECOs, placed and fixed before global placement.
# A cluster holds, by the final netlist's cell histogram by function:
#   two scan flops, for a state bit or a pipeline stage (a quarter of the cells are flops)
#   two inverters, the commonest gate and the complement of a mux select
#   a buffer, to repeat a long wire or delay a hold path
#   two NAND2 and two NOR2, the commonest two-input gates
#   an AOI21 and an OAI21, for and-or logic in one stage
#   an XOR2, for a compare or a parity fix
#   an AO22, which stands in for the 2:1 mux that the kit lacks
# Each master is the drive and flavor that the design uses most for its
# function, since the xp drives are barred from the flow and SLVT is kept
# out. The tie is the RVT cell, which the clock stage's tie repair (LVT ties)
# leaves alone.
set spare_prefix spare_
set spare_rows {
    {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L TIELOx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R}
    {BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
     AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R AO22x1_ASAP7_75t_R}
}
# A 12.96 x 10.8 um grid gives 71 clusters, about 1.5% of the routed cell
# area. Half the logic area lies within 7 um of a cluster and all of it
# within 25 um (Manhattan, reports/spares.txt).
set spare_pitch {12.96 10.8}          ;# um, x and y between cluster centres
# Squares over 80% local density after the tree in the first padded route
# lay in the east band beside the tree RAMs and at the lane ends. Clusters
# there take every other grid point. Zones are shares of the core, x0 y0 x1 y1.
set spare_dense_zones {{0.80 0.0 0.92 1.0} {0.30 0.0 0.40 1.0}}
set spare_edge_clearance 4.0          ;# um from the core edge, where the port buffers stand
set spare_pin_channel 8.0             ;# um in front of each RAM's west pin edge, where its hold buffers stand
set spare_search 4.0                  ;# um a cluster may move from its grid point

# PLACEMENT
set place_density 0.62
# Legalization keeps a free site on each side of every cell. Without it, the
# voter, the engines' bin inputs and the lane ends reached 95 to 100% local
# density after the tree and repair, and detailed routing left 17,000
# violations after its first pass.
set cell_padding_sites 1
set global_padding_sites 2            ;# the global placer's cell inflation
set scan_chain_count 16
set scan_ring_chain 15
set scan_excluded_pattern *sync_stage*

# CLOCK TREE AND REPAIR
set flow_sdc flow/fcl/flow.sdc
set clock_buffers BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set ram_clock_buffer BUFx24_ASAP7_75t_L

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Global routing takes M2 and M3 down to 40% and 55% of their tracks and the
# upper layers to 80%. With 0.25 on every layer it filled M2 to 45% and M3 to
# 40% but M5 to M7 to under 14%, and detailed routing then left 17,000
# violations after its first pass, nearly all on M2 and M3, where the cell
# pins are reached.
set route_adjustments {M2 0.60 M3 0.45 M4 0.20 M5 0.20 M6 0.20 M7 0.20}
set route_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 14}]
# The router runs passes 0 to ROUTE_END_ITERATION, so 0 gives its first pass
# alone. ROUTE_THREADS leaves cores to other work beside a route.
set route_end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : 20}]

# FILL
# The filler placer fills each gap with cells of its neighbours' threshold
# implant, so both libraries in use give fillers.
set filler_cells {}
foreach flavor {R L} {
    foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${filler}_ASAP7_75t_$flavor
    }
}
