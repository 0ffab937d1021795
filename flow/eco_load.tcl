source flow/common.tcl
set start [clock milliseconds]

# the routed ECO as a database, for the final stage of the flow
read_physical
read_def $build/eco_spliced.def
set block [ord::get_db_block]

# supply pins last
# the abstract lists pins in the database's order, and release 2.0's
# database made the supply pins after the signal pins, where a database read
# from DEF makes them first. they are made again here, so that the abstract
# keeps release 2.0's order
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set type [$bterm getSigType]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $type
  $bterm setSpecial
  set tech [ord::get_db_tech]
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus $status
  }
}

save_stage 10_fill
stage_time eco_load $start
