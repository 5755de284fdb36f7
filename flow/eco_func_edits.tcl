# Edits of the functional ECO (the luma-ahead limit of tq_ccp from three to two)
#
# tq_eco_func_apply makes the edits that scripts/eco_luma_ahead.py wrote (the file named by its argument):
# one new cell drives the target net, and the cells that drove that net alone are removed with their nets.
# It must run after global_route -start_incremental. It returns the new instance and the nets whose pins
# changed, whose wires the caller takes off.

# Netlist names carry Verilog's escape
proc tq_eco_func_name {name} {
  return [string trimleft $name "\\"]
}

# A flat database's names may have their slashes escaped for the session (flow/spef_names.tcl)
proc tq_eco_func_find {block kind name} {
  set plain [tq_eco_func_name $name]
  foreach candidate [list $plain [string map {/ "\\/"} $plain]] {
    if {$kind eq "inst"} {
      set object [$block findInst $candidate]
    } else {
      set object [$block findNet $candidate]
    }
    if {$object ne "NULL"} {
      return $object
    }
  }
  return "NULL"
}

proc tq_eco_func_net {block name} {
  set net [tq_eco_func_find $block net $name]
  if {$net eq "NULL"} {
    error "eco_func: net $name not found"
  }
  return $net
}

proc tq_eco_func_apply {edits} {
  source $edits
  set block [ord::get_db_block]
  set anchor [tq_eco_func_find $block inst $eco_func_anchor]
  if {$anchor eq "NULL"} {
    error "eco_func: cell $eco_func_anchor not found"
  }
  set location [$anchor getLocation]
  set module [$anchor getModule]
  set target [tq_eco_func_net $block $eco_func_target]
  set touched [list $target]
  foreach {pin name} $eco_func_inputs {
    lappend touched [tq_eco_func_net $block $name]
  }

  # Remove the cells that fed only the target net, then their nets
  foreach name $eco_func_remove {
    set inst [tq_eco_func_find $block inst $name]
    if {$inst eq "NULL"} {
      error "eco_func: cell $name not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach name $eco_func_remove_nets {
    set net [tq_eco_func_net $block $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      error "eco_func: net $name still has pins after the removal"
    }
    set touched [lsearch -all -inline -not -exact $touched $net]
    odb::dbNet_destroy $net
  }

  # Add the new cell where the old driver stood, in the same module
  set master [[ord::get_db] findMaster $eco_func_cell]
  if {$master eq "NULL"} {
    error "eco_func: cell $eco_func_cell not in the library"
  }
  set inst [odb::dbInst_create $block $master [tq_eco_func_name $eco_func_name]]
  if {$inst eq "NULL"} {
    error "eco_func: could not create $eco_func_name"
  }
  if {[$module getName] ne [[$block getTopModule] getName]} {
    $module addInst $inst
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin name} $eco_func_inputs {
    [$inst findITerm $pin] connect [tq_eco_func_net $block $name]
  }
  [$inst findITerm Y] connect $target
  global_connect
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      error "eco_func: pin [[$iterm getMTerm] getName] of the new cell is unconnected"
    }
  }
  puts "eco_func: [llength $eco_func_remove] cells removed, $eco_func_name ($eco_func_cell) added in [$module getName]"
  return [list $inst $location $touched]
}
