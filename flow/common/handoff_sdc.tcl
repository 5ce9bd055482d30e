# Self-contained constraints of one mode

source $::env(FLOW_DIR)/common/setup.tcl
set mode_sdc $::env(MODE_SDC)
set out $::env(SDC_OUT)

# Read the routed level with the parasitics of every corner
set corners {slow typical fast}
read_libraries $corners
read_db $results/final.odb
foreach corner $corners {
  read_spef -corner $corner $results/final_$corner.spef
}

# Read the mode on the built tree, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints $mode_sdc

# Write the constraints as the timer holds them, with no file or procedure left to source; the port
# budgets keep the register that the mean clock arrival chose as their -reference_pin
file mkdir [file dirname $out]
write_sdc -digits 4 $out

# Take the library names off the driving cells, which name the slow corner's, so that the file
# loads at every corner
set channel [open $out]
set text [read $channel]
close $channel
set channel [open $out w]
puts -nonewline $channel [regsub -all -- {-library \S+ } $text {}]
close $channel
puts "Constraints $out"
