source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The stage whose layout the views describe: the final one, with its
# extracted parasitics, unless ABSTRACT_STAGE names an earlier one.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] && $::env(ABSTRACT_STAGE) ne "" ? $::env(ABSTRACT_STAGE) : "6_final"}]
set corner $::env(ABSTRACT_CORNER)
set results $::env(RESULTS_DIR)
set name $::env(DESIGN_NAME)

read_db $results/$stage.odb

# CONSTRAINTS
# A driving cell would be counted into every arc of the view, so its lines
# are dropped from the copy that the view is written under.
set ::clock_tree_built [expr {![string match 3_* $stage]}]
set sdc [expr {$::clock_tree_built ? $::env(LAMONE_SDC) : "$results/$stage.sdc"}]
set source [open $sdc]
set filtered [open $::env(OBJECTS_DIR)/abstract_$corner.sdc w]
while {[gets $source line] >= 0} {
  if {![string match *set_driving_cell* $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
read_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $results/${name}_$corner.lib
if {$corner eq "slow"} {
  # Shapes near the edge stay as drawn, so that the top reaches every pin
  # past the tile's own wires; the rest of each busy layer is closed.
  write_abstract_lef -bloat_factor 1 -edge_detail 1.0 $results/$name.lef
}
