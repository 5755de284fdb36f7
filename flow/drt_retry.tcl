# Detailed routing on a database that already has wires
#
# On a routed or partly routed database the router can stop with DRT-1231 (a pin without an access
# point) on nets that the saved wires block, also on nets that were not changed. The ECO and a resumed
# route then destroy the wires of each net that the error names and route again, for at most
# TQ_DRT_ACCESS_ROUNDS rounds (default 4). A round that names no pin, or the last round, stops with the
# router's error.

proc tq_access_pins {text} {
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The net on a pin named as the router prints it: inst/term, with the instance name's escapes as in
# the database, or without them.
proc tq_pin_net {block pin} {
  foreach name [list $pin [string map {\\ {}} $pin]] {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return [$iterm getNet]
    }
  }
  set bterm [$block findBTerm $pin]
  if {$bterm ne "NULL" && $bterm ne ""} {
    return [$bterm getNet]
  }
  return "NULL"
}

proc tq_route_with_access_retry {label arguments} {
  set block [ord::get_db_block]
  set rounds 4
  if {[env_var_exists_and_non_empty TQ_DRT_ACCESS_ROUNDS]} {
    set rounds $::env(TQ_DRT_ACCESS_ROUNDS)
  }
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      puts "$label: detailed_route ended in round $round"
      return
    }
    set pins [tq_access_pins $text]
    if {[llength $pins] == 0 || $round >= $rounds} {
      error "$label: detailed_route stopped in round $round of $rounds ([llength $pins] pins without access): $message"
    }
    set destroyed 0
    foreach pin $pins {
      set net [tq_pin_net $block $pin]
      if {$net eq "NULL"} {
        error "$label: pin $pin of DRT-1231 not found in the database"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "$label: round $round stopped on [llength $pins] pins without access, wires of $destroyed nets destroyed, routing again"
  }
}
