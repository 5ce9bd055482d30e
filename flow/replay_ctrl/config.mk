# Replay controller settings

SRAM_CELLS = fakeram7_128x64
BLOCKS =
SIGNAL_LAYERS = M2-M6
CLOCK_LAYERS = M4-M6
PLACE_DENSITY = 0.60
NEIGHBOURS = bank_slice

# Repair keeps the port buffers, and may spend 10% of area on 1% of the period
KEEP_PORT_BUFFERS = 1
SETUP_AREA_PRICE = 10
