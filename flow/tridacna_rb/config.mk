# Top level settings

SRAM_CELLS =
BLOCKS = bank_slice replay_ctrl
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
PLACE_DENSITY = 0.60

# Keep each port's buffer through repair
# Placement's setup repair took the buffer off out_credit, and only a hold buffer, which later
# layouts need not add, stood between the port and its logic.
export KEEP_PORT_BUFFERS = 1

# The top's hooks, which run the tool set's own first
export TOOL_HOOKS := $(LAYOUT_HOOKS)
LAYOUT_HOOKS = $(CURDIR)/flow/tridacna_rb

# Hold in ps that repair keeps in hand on the input paths
# The flat timing counts the clk inputs' budgets from the whole design's mean clock arrival, which
# is 13.7 ps earlier at the fast corner than the top's own. The other 5 ps are kept for extraction,
# and the ECO repairs an input that the extracted wires still leave short of the margin.
export INPUT_HOLD_MARGIN = 19

# Let hold repair pad only the ends that miss its margin
# Otherwise it goes on padding every end that already meets the margin until it keeps about 10 ps,
# which took about 4,300 of the top's 9,000 hold buffers at global routing.
export HOLD_MISSED_ONLY = 1
