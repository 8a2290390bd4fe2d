# ---------------------------------------------------------------------------
# settings.tcl : flow settings of pimc, by stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set design_top          pimc
set sdc_func            constraints/pimc.sdc
set sdc_shift           constraints/pimc_shift.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The box side comes from the outline script, which sizes the L from the
# synthesized area; the notch is the northeast quarter of the box.
set core_margin         1.08
set macro_row_halo      2.0
set tap_distance        25

# Macro places, in um from the notch corner or the die edges
set delay_corner_gap    6.0
set delay_channel       20.0
set branch_macro_gap    30.0

# Pin spacing in um, and the stretch of the notch edges kept clear of pins
set pin_pitch           0.288
set notch_pin_offset    2.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set strap_m5_pitch      5.4
set strap_m6_pitch      5.4
set strap_m8_pitch      21.6
set strap_m9_pitch      21.6

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set signal_layers       M2-M7
set clock_layers        M4-M7
set layer_adjustment    0.25

# Fill of each threshold voltage, so that every gap matches its neighbours'
# implant
set filler_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains_core    7
set scan_chain_register 7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density       0.62
set place_seed          1
set vt_recover_margins  {120 80 60 45 35 25}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Reach from a logic cell to the nearest cluster in um, the part of it that
# snapping to rows and taps may take, and the keep-out beyond each SRAM's
# edges, where its pins need room for hold buffers. Each cluster takes two
# abutting rows, flip-flops in one and gates in the other, each row with its
# own tie cell last.
set spare_reach           15.0
set spare_snap_allowance  2.0
set spare_halo            5.0
set spare_row_flops       {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R BUFx2_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set spare_row_gates       {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
                           NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
                           XOR2x2_ASAP7_75t_R TIELOx1_ASAP7_75t_R}

# ---------------------------------------------------------------------------
# Clock tree and hold
# ---------------------------------------------------------------------------
# Skew and sink slew in ps at SS. The sign-off holds clock pins to 60 ps of
# slew at the typical corner, and registers on port paths to 30 ps of the
# mean arrival. At a sink slew of 40 ps the tree took ten levels for the
# gated banks of the present RTL, 50 ps later than release 2.0's; at 45 ps
# it keeps nine and its insertion delay.
set cts_max_skew        30
set cts_max_sink_slew   45
set hold_margin         15

# Setup slack aimed at by the repairs from the clock tree on, in ps, since
# the sign-off's extraction read a few ps worse than the flow's
set setup_margin        10

# ---------------------------------------------------------------------------
# Leakage recovery on the routed design
# ---------------------------------------------------------------------------
# Slack margins of the passes in ps, the setup slack that every pass keeps,
# and the least hold slack that the stage accepts
set recover_margins       {150 100 70 50 35 25}
set recover_setup_target  10
set recover_hold_floor    0
