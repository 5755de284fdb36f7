# Swapped cell inputs for the pin comparison's self-test

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Pick the cell type and the two inputs
set kind $::env(SWAP_INPUTS)
if {$kind eq "symmetric"} {
  set pattern {^(AND2|NAND2|OR2|NOR2)x}
  set pins {A B}
} elseif {$kind eq "asymmetric"} {
  set pattern {^(AO21|OA21)x}
  set pins {A1 B}
} else {
  utl::error FLW 941 "SWAP_INPUTS is $kind, not symmetric or asymmetric"
}

# Name the single driver of a net, unless it is a buffer, inverter or tie cell
proc logic_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB\d|INV|CKINVDC|TIEHI|TIELO)x} [[$inst getMaster] getName]]} {
      return ""
    }
    lappend drivers "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "port [$bterm getName]"
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

# Find the first such cell by name whose inputs come from two different logic drivers
set names {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
puts "[llength $names] cells match $pattern"

set chosen ""
foreach name [lsort $names] {
  set inst [$block findInst $name]
  set iterms [lmap pin $pins {$inst findITerm $pin}]
  set nets [lmap iterm $iterms {$iterm getNet}]
  if {"NULL" in $nets || "" in $nets} {
    continue
  }
  set drivers [lmap net $nets {logic_driver $net}]
  if {"" in $drivers || [lindex $drivers 0] eq [lindex $drivers 1]} {
    continue
  }
  set chosen $inst
  break
}
if {$chosen eq ""} {
  utl::error FLW 942 "No cell matching $pattern has $pins on two different logic drivers"
}

# Give each input the net of the other
foreach iterm $iterms {
  $iterm disconnect
}
foreach iterm $iterms net [lreverse $nets] {
  $iterm connect $net
}

foreach pin $pins iterm $iterms driver [lreverse $drivers] {
  puts "Connected $name/$pin ([[$chosen getMaster] getName]) to [[$iterm getNet] getName], driven by $driver"
}
write_db $::env(TARGET_ODB)
