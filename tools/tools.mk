# Synthesis and layout tools

THREADS ?= 8

# Synthesis of one level: gatesyn runs tools/synth.tcl with the level's name
SYNTHESIZE = gatesyn $(CURDIR)/tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# Layout: laypnr runs one stage script and ends
LAYOUT = laypnr -no_splash -exit -threads $(THREADS)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

# Layout checks stop at a constraint that matches nothing or anything else that is dropped or guessed
LAYOUT_CHECK = $(LAYOUT) --no-guess

# Steps that need commands of laypnr's own
LAYOUT_HOOKS = $(CURDIR)/tools/hooks

# GDS: KLayout's Python module merges the final DEF with the cells' layouts
MERGE_GDS = $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# Pictures: OpenROAD draws a DEF without a display, and ImageMagick shrinks a copy for the documents
# to at most 1,600 pixels a side in 64 colours; $(1) is the picture, $(2) the copy
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
SHRINK = convert $(1) -resize '1600x1600>' -colors 64 -strip $(2)

# Equivalence of a netlist with the RTL
EQUIVALENCE = $(CURDIR)/tools/equiv.sh
EQUIVALENCE_FILES = tools/equiv.sh tools/equiv_synth.tcl tools/remove_ports.py tools/synth.tcl
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
