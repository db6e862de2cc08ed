# DESIGN
set top hhd
set macro_master fakeram_256x64

# KIT
set kit $::env(PLATFORM_DIR)
set site asap7sc7p5t
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L SL R} { set lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lef $kit/lef/$macro_master.lef
set macro_lib $kit/lib/NLDM/$macro_master.lib
set vts {LVT SLVT RVT}
set corners {ss SS ff FF}

# FLOORPLAN
# The outline is fixed at RTL freeze: the freeze netlist's cell and macro area at 52% starting
# utilization, 3:2 with the long side west, on the site and row-pair grid.
set core_width 118.368
set core_height 177.660
set core_margin 1.08
set utilization 0.52
set aspect_ratio 1.5             ;# height over width
set max_utilization 0.58         ;# leaves the placer's 0.62 room for the tree and repair cells
set front_strip 14.0
set macro_halo 2.0
set open_gap 14.0                ;# narrower gaps get no taps, so they are blocked
set tap_distance 25

# Pins on the west edge, north to south, in the neighbours' order. Bit 0 of a bus is northmost.
set pin_order {
    s_axi_awaddr s_axi_awvalid s_axi_awready
    s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready
    s_axi_araddr s_axi_arvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
    axi_clk axi_rst_n
    desc_valid desc_data desc_ready
    clk rst_n
    verdict_valid verdict_data
    scan_en scan_in scan_out
}
set pin_layers {M4 M6}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layers {M8 M9}
set route_adjustments {}         ;# layer and share of its tracks held back from global routing
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set route_slack_floor -20        ;# ps at SS after repair on global routes, below which routing stops

# SCAN
set scan_chains 8
set lockup_latch DLLx1_ASAP7_75t_L
set clock_ports {clk axi_clk}    ;# chains take the domains in this order
set reset_ports {rst_n axi_rst_n}

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set clock_wire_layer M5
set clock_max_skew 30            ;# ps, with the tree builder's reserve for routing
set sram_clock_lead 40           ;# ps at FF, macro clock pin ahead of its lane registers
set sram_lead_reserve 5          ;# ps kept at the tree for routing and extraction
set scan_enable_leaf 24          ;# scan enable pins on one leaf buffer
set scan_enable_branch 8         ;# buffers below each inner buffer

# TIMING REPAIR
set setup_margin 10              ;# ps, for the wire that the next stage adds
set hold_margin 5                ;# ps, for the drift from estimated to extracted wires
set limit_margin 15              ;# percent of slew and load limits, for long nets read slower at sign-off
