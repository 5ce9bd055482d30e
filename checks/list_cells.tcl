# Cell list of a layout database

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set channel [open $::env(CELLS_OUT) w]

# Name one end of a net: a port, or an instance pin with its master
proc pin_name {iterm} {
  set inst [$iterm getInst]
  return "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]"
}

proc net_ends {net} {
  set driver -
  set loads {}
  if {$net eq "NULL"} {
    return [list $driver $loads]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port:[$bterm getName]"
    } else {
      lappend loads "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_name $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  return [list $driver $loads]
}

# Write every instance with its master, class and area, and the ends of each hold buffer's nets,
# whose causes are found from what they drive
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$inst getName]
  set line [list cell $name [$master getName] [$master getType] [format %.5f $area]]
  if {[string match hold* $name]} {
    set input -
    set output -
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [lindex [net_ends [$iterm getNet]] 0]
      } elseif {[$iterm isOutputSignal]} {
        set output [join [lindex [net_ends [$iterm getNet]] 1] ,]
      }
    }
    lappend line $input $output
  }
  puts $channel [join $line \t]
}
close $channel
puts "Cells of $::env(LAYOUT_DB) in $::env(CELLS_OUT)"
