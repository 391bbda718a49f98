# ==============================================================================
# ldl_top.tcl : flow settings of the engine top level
# ==============================================================================

set design_top           ldl_top
# The lanes hold the SRAM macros, so synthesis needs their cells too
set design_macros        {fakeram_256x128}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The lanes are hardened partitions and stay black boxes here
set synth_period_ps      1050
set synth_flavors        {R L}
set synth_dont_use       {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R}
set synth_blackboxes     {ldl_lane}
set synth_gate_min_flops 4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_flavors        {R L SL}
set place_signal_layers  M2-M7
set place_clock_layers   M4-M7
