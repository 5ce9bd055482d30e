# Top level settings

SRAM_CELLS =
BLOCKS = bank_slice replay_ctrl
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
PLACE_DENSITY = 0.60

# The top's hooks, which run the tool set's own first
export TOOL_HOOKS := $(LAYOUT_HOOKS)
LAYOUT_HOOKS = $(CURDIR)/flow/tridacna_rb

# Hold in ps that repair keeps in hand on the input paths
# The flat timing counts the input budgets from the whole design's mean clock arrival, which is
# about 16 ps earlier at the fast corner than the top's own, so 25 ps leaves about 9 ps there.
export INPUT_HOLD_MARGIN = 25
