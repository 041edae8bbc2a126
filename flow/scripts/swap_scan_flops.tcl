# Settings of the place-and-route tool's own for this level, if any; they
# are kept in the database for the later stages.
if {[info exists ::env(LAMONE_TOOL_SETTINGS)] && $::env(LAMONE_TOOL_SETTINGS) ne ""} {
  source $::env(LAMONE_TOOL_SETTINGS)
}

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# ASAP7's scan flops have QN only, like DFFHQN and DFFLQN, so CLK, D and QN
# carry over and the chains will invert. Flops with Q or an asynchronous
# reset have no twin and are left for the floorplan check to report.
set twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# Synchronizer flops stay plain, so no chain can end on a first stage.
set keep_plain {}
if {[info exists ::env(SCAN_KEEP_PLAIN)]} {
  set keep_plain $::env(SCAN_KEEP_PLAIN)
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "The design has no scan_en net."
}

# SWAP
# The scan enable is wired to scan_en now, and each scan input to the flop's
# own QN until the chains are stitched after global placement. With scan_en
# low the logic is unchanged.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> cell vt]} {
    continue
  }
  if {![dict exists $twins $cell]} {
    continue
  }
  set name [$inst getName]
  set plain 0
  foreach pattern $keep_plain {
    if {[string match $pattern $name]} {
      set plain 1
    }
  }
  if {$plain} {
    incr kept
    continue
  }

  set scan_master [$db findMaster "[dict get $twins $cell]_ASAP7_75t_$vt"]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    set qn_net [odb::dbNet_create $block "${name}_qn"]
    dict set nets QN $qn_net
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status
  odb::dbInst_destroy $inst
  incr swapped
}

# LEFTOVERS
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|ASYNC)} $master_name]} {
    continue
  }
  set plain 0
  foreach pattern $keep_plain {
    if {[string match $pattern [$inst getName]]} {
      set plain 1
    }
  }
  if {!$plain} {
    dict incr left $master_name
  }
}
utl::info FLW 922 "Swapped $swapped flops for scan flops, kept $kept synchronizer flops plain."
dict for {master count} $left {
  utl::warn FLW 923 "$count instances of $master have no scan twin and remain."
}
