# ------------------------------------------------------------------
# settings.tcl: layout settings of oneseg_sync by stage
# ------------------------------------------------------------------

# ==================================================================
# Setup
# ==================================================================

set design_name          oneseg_sync
set site_name            CoreSite
set corner_names         {slow fast typ}
# The layout closes at the 150 MHz grade (the tighter of the two)
set flow_mode_sdc        constraints/oneseg_sync_150_func.sdc

# Sign-off extracts the wires at nominal and takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one, with
# nominal resistance. Estimates and stage reports scale each corner alike.
set wire_capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

# Inputs bounded by set_max_delay in every mode, with no input delay
set asynchronous_inputs  {rst_n}

# Delay cells stay free for hold repair; clock gates enter by instance
set dont_use_cells       {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
                          sg13g2_sdf* sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}

# ==================================================================
# Floorplan
# ==================================================================

set target_utilization   0.53
set core_aspect_ratio    1.6
# Outline fixed at RTL freeze from the frozen netlist's cell area
set core_size_um         {1868.16 1168.02}
set core_margin_um       {7.56 12.0}
set macro_halo_um        10.0
set channel_min_um       20.0
set south_gap_min_um     40.0

set north_srams          {*u_delay_memory_0* *u_delay_memory_1* *u_window_memory*}
set south_srams          {*u_state_memory_0* *u_state_memory_1*}
set north_orientation    R0
set south_orientation    MX

set register_file_cells  *u_doppler_tracker.u_register_file.*
set register_file_fill   0.60
set execution_unit_cells {*u_doppler_tracker.u_complex_multiplier.* *u_doppler_tracker.u_reciprocal_unit.*}
set execution_unit_fill  0.55

# carrier_input, with the FFT port register and fft_ready, beside the FFT pins
set fft_port_cells       {u_carrier_input.*}
set fft_port_reach_um    50.0
set fft_port_fill        0.7

# Output registers that sit at their pins, outside their unit's region:
# carrier_input's four sync_error registers drive north pins about
# 1.4 mm east of the FFT port region, where the region had put them
# (sync_error[0] had +0.239 ns at 137.5 MHz in run r25)
set pin_register_cells   {u_carrier_input.sync_error*}

# Synchronizer stages, first and second, placed side by side. Placement
# had put the reset synchronizer's stages 428 um apart, and design repair
# then buffered the wire between them.
set synchronizer_stages  {u_reset_synchronizer.first_stage* u_reset_synchronizer.second_stage*}

set signal_layers        Metal2-Metal5
set top_signal_layer     Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal2
set west_pins            {fft_* sample_*}
set east_pins            {est_*}
set north_pins           {corr_* sync_*}
set south_pins           {clk rst_n scan_*}

# ==================================================================
# Power grid
# ==================================================================

set rail_width_um        0.44
set metal5_width_um      2.0
set metal5_pitch_um      60.48
set metal5_offset_um     17.01
set topmetal1_width_um   2.2
set topmetal1_pitch_um   75.6
set topmetal1_offset_um  13.6
set sram_metal5_width_um 2.0
set sram_metal5_pitch_um 20.0

# ==================================================================
# Scan
# ==================================================================

set scan_chain_count     8
set scan_flop_map        {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
                          sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                          sg13g2_dfrbp_1  sg13g2_sdfrbp_1
                          sg13g2_dfrbp_2  sg13g2_sdfrbp_2}
set scan_band_um         30.24
set synchronizer_cells   *u_reset_synchronizer.first_stage*

# ==================================================================
# Placement
# ==================================================================

set place_density        0.62
set place_seed           1

# ==================================================================
# Clock tree and timing repair
# ==================================================================

set clock_fanout         8
set small_clock_sinks    3

# Slew aimed at the register clock pins, slow corner. The builder's own
# aim gave 86 ps and a tree of 0.7 mW more than release 1.2's, mostly in
# buffers sized up for edges that sign-off's 150 ps limit does not ask for.
set clock_max_slew_ns    0.10
set clock_leaf_buffer    sg13g2_buf_4

# Output port registers whose port has less setup slack than this after
# setup repair on the built tree take an earlier clock up the same tree
# (clock.tcl), while their own inputs keep clock_input_keep_ns before
# repair runs again. They stay clock_window_keep_ns inside the 0.5 ns
# window round the port registers' mean at the slow corner, which leaves
# 0.1 ns for extraction to move it. The inputs' keep is small, since
# setup repair can still size their paths and nothing can size the
# output's.
set clock_output_below_ns 0.25
set clock_input_keep_ns   0.05
set clock_advance_max_ns  0.6
set clock_window_keep_ns  0.40

# fft_ready leaves 2.106 ns from the clock edge at 150 MHz and its path
# needs about 0.68 ns from the clock pin, so its register arrives 0.3 to
# 0.6 ns ahead of the port registers' mean, more than the window allows.
# It is a listed timing offset in both sign-off configurations and may
# climb up to clock_offset_max_ns.
set clock_offset_registers {u_carrier_input.fft_ready*}
set clock_offset_max_ns    0.9
# With wires scaled by corner, the final report of run r09c read setup
# at most 87 ps above sign-off at its worst endpoints, all of them output
# ports. Setup repair keeps 200 ps, so that sign-off keeps release 1.0's
# +0.148 ns with that excess (0.11 ns left +0.020 ns at sign-off on the
# release 1.1 netlist in run r12).
set setup_margin_ns      0.2

# A nand4_1 left driving 373 um to its flip-flop (held_a[17] of the first
# multiply-accumulate unit) read +0.50 ns on the global route and -0.05 ns
# extracted, at 1.66 ns of slew, and the extracted wires of such nets
# carry about 20% more capacitance than the estimates. Design repair
# aims at repair_max_slew_ns at every stage, well inside the constraints'
# 2.5 ns, and at placement also buffers every net longer than
# max_wire_length_um. Repeated at the later stages, that length split the
# long branches of the scan_en tree into chains of up to eight small
# buffers (1.9 ns to one register-file flip-flop).
set max_wire_length_um   250
set repair_max_slew_ns   0.5

# Hold is repaired on global-route estimates, which read the SRAM data
# inputs up to 88 ps above sign-off's fast-corner hold in run r09c. In
# runs r09d to r09g sign-off kept the margin less 85 to 100 ps, so 150 ps
# leaves about +0.05 ns. At 160 ps the padded input paths lost setup.
set hold_margin_ns       0.15

# Hold at the input ports is padded on estimates that read the fast
# corner's clock latency about 0.12 ns above the extraction, and in steps
# of a delay cell; in run r18a the FFT inputs kept 0.44 to 0.60 ns of
# hold at the fast corner and lost setup to it (+0.035 ns at fft_valid).
# The routed ECO takes out hold buffers on paths with less setup slack
# than eco_setup_below_ns where extracted hold keeps eco_hold_floor_ns.
# Until run r29 the flow's extraction took the platform's via resistance,
# a tenth of the LEF's, and read input hold about 0.09 ns above sign-off,
# so the floor was 0.18 ns. With the LEF's vias the two agree within
# 0.02 ns, and the floor keeps the same 0.1 ns at sign-off.
set eco_hold_floor_ns    0.10
set eco_setup_below_ns   0.5
set eco_antenna_rounds   3
# fft_ready's budget counts from the clock pin, and its register's clock
# arrives 1.56 ns after it at sign-off (run r18b): +0.139 ns of slack.
# The gated tree puts the port registers' mean at 1.66 ns and fft_ready's
# leaf at 1.74 ns, and chains of small balancing buffers lie above it.
# Climbing up to 0.45 ns earlier keeps the register inside the window of
# 0.5 ns round the port registers' mean.
set eco_output_below_ns  0.3
set eco_output_keep_ns   0.3
set eco_clock_advance_max_ns 0.45
# On the extracted layout the window keeps 0.05 ns for sign-off
set eco_window_keep_ns   0.45

# What stops fft_ready's register one level short is the hold of the scan
# path to its chain neighbour's SCD pin, a shift path with 18 ns of setup.
# An advanced register's launched paths keep 0.07 ns of extracted hold,
# which sign-off read within 0.01 ns of the flow (run r21), above
# release 1.0's +0.040 ns.
set eco_advance_hold_floor_ns 0.07

# ==================================================================
# Routing
# ==================================================================

set layer_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode        sg13g2_antennanp
set antenna_margin_pct   10
set rc_rules_file        IHP_rcx_patterns.rules

# Decap cells placed as fill after routing break rule M1.b, so the rows
# take plain fill alone and decap goes in ahead of detailed routing
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal fill, so that every 800 x 800 um window of Metal1 to Metal5
# reaches the kit's local density rule (MnFil.h, 25%) and TopMetal1 its
# own, and Metal1 to Metal5 over the whole outline the global rule
# (Mn.j, 35%); TopMetal2 is the chip's. Each layer lists its GDS
# layer, the fill's sides in um, the space between fill shapes, the space
# to other metal and the space to the outline. Metal1 to Metal5: sides of
# 2 to 5 um (at least MnFil.a1, at most MnFil.a2), 0.6 um apart
# (MnFil.b), 0.42 um from other metal (MnFil.c), 0.5 um inside the
# outline so that the chip's wires at the edge keep MnFil.c. TopMetal1:
# sides of 5 and 10 um (TM1Fil.a, TM1Fil.a1), 3 um from everything
# (TM1Fil.b, TM1Fil.c).
#
# A layer with `sides` takes squares of those sides on one grid (the
# flow's density fill). A layer with `channel` takes rectangles between
# its wires (flow/channel_fill.py): every pair of sides from `max` down
# to `min` in steps of `step`, the larger first, and of two of one area
# the one along the layer's `direction`, each aligned to its free polygon
# on its own, and `clock_space` um from the wires of the clock tree's
# trunk (the clock nets that drive no register or gate), whose buffers
# would otherwise carry the fill's capacitance past their limit. The grid
# leaves Metal2 and Metal3 at 29.2% and 30.4% of the outline (run r31);
# the channels reach the global rule (run r33).
set metal_fill {
    Metal1    {gds 8   sides {5.0 4.0 3.0 2.0} fill_space 0.6 metal_space 0.42 outline_space 0.5}
    Metal2    {gds 10  channel {min 2.0 max 5.0 step 0.25 direction vertical clock_space 1.0}
               fill_space 0.6 metal_space 0.42 outline_space 0.5}
    Metal3    {gds 30  channel {min 2.0 max 5.0 step 0.25 direction horizontal clock_space 1.0}
               fill_space 0.6 metal_space 0.42 outline_space 0.5}
    Metal4    {gds 50  sides {5.0 4.0 3.0 2.0} fill_space 0.6 metal_space 0.42 outline_space 0.5}
    Metal5    {gds 67  sides {5.0 4.0 3.0 2.0} fill_space 0.6 metal_space 0.42 outline_space 0.5}
    TopMetal1 {gds 126 sides {10.0 5.0}        fill_space 3.0 metal_space 3.0  outline_space 3.0}
}
set metal_fill_datatype 22

# Decap beside the tracker's datapath and the clock root. Each unit's
# charge is taken from its busiest 64 cycles of the workload, drawn within
# 2 ns of the edge, less its quiet loads, and held to 60 mV of droop, with
# release 1.1's decap as the floor (make decap-budget). The cell gives
# 35.5 fF at 1.2 V. The clock root goes first, since its buffers switch
# at the edge itself. Twice release 1.1's decap no longer fits within
# 30 um of the units, so the boxes reach 200 um beyond them.
set decap_cell           sg13g2_decap_8
set decap_capacitance_ff 35.5
set decap_units {
    clock_root           clock_root                               579
    register_file        u_doppler_tracker.u_register_file.*      2999
    mac_unit_0           u_doppler_tracker.u_mac_unit_0.*         3798
    mac_unit_1           u_doppler_tracker.u_mac_unit_1.*         3046
    complex_multiplier   u_doppler_tracker.u_complex_multiplier.* 5411
    reciprocal_unit      u_doppler_tracker.u_reciprocal_unit.*    4560
}
set clock_root_depth     3
set decap_reach_um       200.0
