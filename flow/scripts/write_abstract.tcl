source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage 3_place
set corner $::env(ABSTRACT_CORNER)
set results $::env(RESULTS_DIR)
set name $::env(DESIGN_NAME)

read_db $results/$stage.odb

# CONSTRAINTS
# A driving cell would be counted into every arc of the view, so its lines
# are dropped from the copy that the view is written under.
set source [open $results/$stage.sdc]
set filtered [open $::env(OBJECTS_DIR)/abstract_$corner.sdc w]
while {[gets $source line] >= 0} {
  if {![string match *set_driving_cell* $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
read_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $results/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$name.lef
}
