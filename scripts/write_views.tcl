# Block views at one corner

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# Load the final database with this corner's Liberty alone
# With both corners loaded, the fast model gets the slow clock-to-output and hides hold at the top.
source_env_var_if_exists PLATFORM_TCL
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
puts "views: $corner: loaded [llength [[ord::get_db_block] getInsts]] instances"
source $::env(PROJECT_DIR)/flow/spef_names.tcl
set escaped_names [tq_escape_flat_names]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
file delete $design.totCap
read_spef -corner $corner $views/${design}_$corner.spef
puts "views: $corner: wrote ${design}_$corner.spef"

# Read the func constraints without set_driving_cell
# write_timing_model counts the clock port's driving cell into every arc, so the cell is left out here
# while the shipped SDC keeps it.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Write the timing model
# The model includes any source latency, so it is set to zero.
set_clock_latency -source 0 [all_clocks]
set lib $views/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $lib

# Remove the supply pins from the model
# write_timing_model writes VDD and VSS as signal inputs, which the netlist does not have and the
# kit's libraries never carry, so their groups are cut from the file.
set stream [open $lib]
set text [read $stream]
close $stream
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set supply [$bterm getName]
  if {![regsub [format {\n *pin\("%s"\) \{[^{}]*\}} $supply] $text {} text]} {
    error "views: $corner: no plain pin group for $supply in ${design}_$corner.lib"
  }
  puts "views: $corner: removed supply pin $supply from the model"
}
set stream [open $lib w]
puts -nonewline $stream $text
close $stream
puts "views: $corner: wrote ${design}_$corner.lib"

# Write the abstract and the netlist once, in the first corner's session
# The netlist carries the database's own names (a flat B0 writes each as one escaped identifier)
tq_restore_flat_names $escaped_names
if {$::env(VIEWS_LAYOUT)} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $design.lef"
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  puts "views: wrote $design.v"
}
