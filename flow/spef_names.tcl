# SPEF names of a flat database
#
# B0's database holds A0's netlist without its module hierarchy. Read from Verilog, an instance of A0's
# u_row is named u_row\/_07462_, and flow/b0_names.tcl takes the escape off (u_row/_07462_) so that
# registers and nets keep A0's names. Timing, though, reads a slash in a name as a hierarchy divider:
# write_spef writes u_row/_07462_ and read_spef then finds no such instance. Every pin of such an
# instance was lost on reading (STA-1648 and STA-1650 on the first 1,000 instances within 50,889 of the
# file's 9 million lines), and the repair of run grt-repair-b0-2 read setup at +7.3 ps where the same
# global route had read -125.1 ps. Neither another divider in the file's header nor escaped slashes in
# the file helped (the escaped name is not the database's name).
#
# So a session that writes or reads SPEF of such a database gives those names their escape back for the
# session, and takes it off again before it writes the database. A database with its hierarchy (A0) is
# left alone, since its slashes are dividers.

# Escapes the slashes in the names of instances and nets of a flat database; returns the escaped names
proc tq_escape_flat_names {} {
  set block [ord::get_db_block]
  if {[llength [$block getModInsts]] > 0} {
    puts "spef_names: the database has its hierarchy, names kept"
    return {}
  }
  set escaped [dict create inst {} net {}]
  set failed 0
  foreach kind {inst net} objects [list [$block getInsts] [$block getNets]] {
    foreach object $objects {
      set name [$object getName]
      if {[string first / $name] < 0 || [string first "\\/" $name] >= 0} continue
      set new [string map {/ "\\/"} $name]
      if {[$object rename $new]} {
        dict lappend escaped $kind $new
      } else {
        incr failed
      }
    }
  }
  if {$failed} {
    error "spef_names: $failed names could not be escaped"
  }
  puts "spef_names: [llength [dict get $escaped inst]] instance and [llength [dict get $escaped net]] net names of a flat database escaped for timing"
  return $escaped
}

# Takes the escape off the names that tq_escape_flat_names escaped, where the object still exists
proc tq_restore_flat_names {escaped} {
  set block [ord::get_db_block]
  set restored 0
  set gone 0
  set failed 0
  if {![llength $escaped]} {
    return
  }
  foreach kind {inst net} {
    foreach name [dict get $escaped $kind] {
      if {$kind eq "inst"} {
        set object [$block findInst $name]
      } else {
        set object [$block findNet $name]
      }
      if {$object eq "NULL"} {
        incr gone
        continue
      }
      if {[$object rename [string map {"\\/" /} $name]]} {
        incr restored
      } else {
        incr failed
      }
    }
  }
  if {$failed} {
    error "spef_names: $failed escaped names could not be restored"
  }
  puts "spef_names: $restored names restored, $gone removed in the session"
}
