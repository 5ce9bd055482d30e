# Scan flop swap

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 1_floorplan
set db [ord::get_db]
set block [ord::get_db_block]

# Leave the flops of synchronizers plain, since no chain may pass through them
set synchronizers {}
set channel [open $::env(SYNCHRONIZERS)]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} {
    lappend synchronizers [string trim $line]/
  }
}
close $channel
proc in_synchronizer {name} {
  set name [string map {\\ ""} $name]
  foreach prefix $::synchronizers {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return 1
    }
  }
  return 0
}

# Hold scan_en on its port net; chains are joined after the first placement
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each plain flop by its scan twin of the same size and threshold
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])(_ASAP7_75t_\w+)$} $master_name -> edge size suffix]} {
    continue
  }
  set name [$inst getName]
  if {[in_synchronizer $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}$suffix]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "Scan flops $swapped, synchronizer flops left plain $kept"

save_stage 2_scan_swap
