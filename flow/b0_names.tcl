# Hierarchical names of a frozen netlist

# Take the escapes off the hierarchy dividers
# A flat database keeps a/b/c as one name, and write_verilog escapes it. Read back, each divider keeps its
# backslash (a\/b\/c), so every register and net would differ in name from A0's.
set block [ord::get_db_block]
set renamed 0
set failed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first "\\/" $name] < 0} continue
  if {[$object rename [string map {"\\/" "/"} $name]]} {
    incr renamed
  } else {
    incr failed
  }
}
puts "Names: $renamed instances and nets renamed, $failed not renamed"
if {$failed} {
  utl::error FLW 931 "$failed names of the frozen netlist could not be restored"
}
