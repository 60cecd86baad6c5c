# Flow settings

# Floorplan
set core_margin 1.08

# Outline fixed at RTL freeze, from the floorplan of run route-4: 1.2:1 at
# 52% of that netlist. The later netlists are smaller, so the outline no
# longer follows their area.
set die_width 259.146
set die_height 216.0
set halo 2.0
set input_channel 30.0
set pyramid_channel 24.0
set weight_gap 17.0
set stack_gap 0.96

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Placement
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Scan
set scan_chains 8
