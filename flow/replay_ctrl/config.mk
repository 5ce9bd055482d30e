# Replay controller settings

SRAM_CELLS = fakeram7_128x64
BLOCKS =
SIGNAL_LAYERS = M2-M6
CLOCK_LAYERS = M4-M6
PLACE_DENSITY = 0.55
NEIGHBOURS = bank_slice

# Synthesis at high effort, since at the default its estimate missed 0.980 ns by 110 ps and the
# layout's B0 rounds stalled 5.4 ps short on a 40-cell path from the read sequencer into the
# acknowledge engine's drop flags; at high effort the estimate meets the clock, and B0 closes by the
# flow at +7.5 ps with 100 cells touched
SYNTH_EFFORT = high

# Repair keeps the port buffers, and may spend 10% of area on 1% of the period
KEEP_PORT_BUFFERS = 1
SETUP_AREA_PRICE = 10

# Hold repair pads only the ends that miss, with 5 ps at the SRAM pins, which the flat timing of
# run 27 shows enough
HOLD_MISSED_ONLY = 1
SRAM_HOLD_MARGIN = 5

# Repairs keep 20 ps of setup in hand, since the 4-cell egress line's read decision left the
# routed layout 28 ps short of B0 with the default 10 ps; with 20 ps it starts B0 18 ps short,
# which its ECO rounds close
SETUP_MARGIN = 20

# The ECO brings SLVT down to 28%, below the specification's 32%, so that the B0 ECO has room for
# its own swaps
SLVT_TARGET = 28

# The ECO keeps 10 ps of hold, since sign-off read two scan ends 6 ps worse than the flow's 5 ps
HOLD_MARGIN = 10

# Global routing keeps 10% of M4 to M6 in hand, not 20%, and placement aims at 55% density, since
# with the SRAM pairs standing evenly along the edge the controller's routes asked for up to 144% of
# the horizontal tracks between the class registers and the sequencer, and the detours there cost
# global routing 150 ps (run 104); with the pairs out of the middle (floorplan.tcl) both settings
# stay, and global routing meets 0.980 ns with 18% of the die over capacity (run 120)
ROUTING_LAYER_ADJUSTMENT = 0.1
