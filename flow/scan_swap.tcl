source [file join [file dirname [info script]] load.tcl]

# Scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Every flop to its scan twin, same name, place and nets
set swapped 0
set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set twin_name [regsub {__(e?)df} $name {__s\1df}]
  if {$twin_name eq $name} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  dict incr count $twin_name
  incr swapped
}
dict for {cell number} $count {
  puts [format "scan swap: %6d %s" $number $cell]
}
puts "scan swap: $swapped flops"

# Anything left without a twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {__(e?)df|__dl[a-z]+_} $name] && ![string match *__s* $name]} {
    puts "scan swap: left as is [$inst getName] $name"
  }
}

save_stage
