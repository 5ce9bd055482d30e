# Setup repair hook of the B0 ECO rounds

# Change only the cells of the failing paths, a few at a time and each timed; laypnr's setup repair
# otherwise sizes every cell of the level together for slack and area, also on paths that meet
lappend ::eco_repair_options -few_cells
