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
# The derates go too: the top derates the tile's arcs as it does every
# cell's, so a view written with them would count the tile's variation
# twice, and its clock tree paths would stand 5% from the tree's real
# insertion delay, which the top's tree balances against.
while {[gets $source line] >= 0} {
  if {![string match *set_driving_cell* $line] && ![string match *set_timing_derate* $line]} {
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
set abstract_lef [expr {![info exists ::env(ABSTRACT_LEF)] || $::env(ABSTRACT_LEF)}]
if {$corner eq "slow" && $abstract_lef} {
  # Shapes near the edge stay as drawn, so that the top reaches every pin
  # past the tile's own wires; the rest of each busy layer is closed.
  write_abstract_lef -bloat_factor 1 -edge_detail 1.0 $results/$name.lef
  # The pins' own wires leave the obstruction as far as a top wire's
  # end-of-line keep-out reaches, wherever on the pin that wire ends.
  # ABSTRACT_COVER names the layers that the parent may not use over the
  # block at all.
  set cover [expr {[info exists ::env(ABSTRACT_COVER)] ? $::env(ABSTRACT_COVER) : ""}]
  utl::report [exec python3 [file join [file dirname [info script]] abstract_pins.py] \
    $::env(TECH_LEF) $results/$name.lef $cover]
}

# INSERTION DELAY
# The mean clock arrival at the tile's registers from its clock pin, in this
# corner, for the top's tree to balance the tile's registers against its own
# (the view's clock tree paths give only the earliest and the latest).
set ::clock_tree_built 1
set insertion [mean_clock_arrival clk]
set out [open $results/${name}_insertion_$corner.txt w]
puts $out [format "%.2f" $insertion]
close $out
utl::info FLW 945 [format "Mean insertion delay at the %s corner: %.2f ps" $corner $insertion]
