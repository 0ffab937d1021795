# spare cells
# every logic cell must lie within 30 um (Manhattan) of a cluster's centre.
# the cover aims at 28 um over the logic cells and over a grid on all rows,
# since covering the cells of global placement alone left repair buffers of
# later stages up to 45 um from a cluster

# spare flops stay free of dont_touch, since the tree builder stops on a
# dont_touch flop, and their clock pin joins the ungated core_clk net ahead
# of every clock gate, so that the tree gives each an ungated leaf
set spare_reach 30.0
set spare_edge 1.5
set spare_halo 2.0

# kind, master, count
set spare_contents {
  inv  INVx2_ASAP7_75t_L   2
  buf  BUFx2_ASAP7_75t_L   2
  nand NAND2x1_ASAP7_75t_L 2
  nor  NOR2x1_ASAP7_75t_L  2
  and  AND2x2_ASAP7_75t_L  1
  or   OR2x2_ASAP7_75t_L   1
  xor  XOR2x1_ASAP7_75t_L  1
  ao   AO22x1_ASAP7_75t_L  1
  oai  OAI22x1_ASAP7_75t_L 1
  dff  SDFHx1_ASAP7_75t_L  2
  tie  TIELOx1_ASAP7_75t_L 1
}

proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] && ![string match spare_* [$inst getName]]}]
}

proc add_spare_clusters {} {
  global spare_reach spare_edge spare_halo spare_contents build
  set block [ord::get_db_block]
  set db [ord::get_db]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set die_x0 [expr {[$die xMin] / $unit}]
  set die_y0 [expr {[$die yMin] / $unit}]
  set die_x1 [expr {[$die xMax] / $unit}]
  set die_y1 [expr {[$die yMax] / $unit}]

  # the cluster's masters and its width in one row
  set width 0.0
  foreach {kind name count} $spare_contents {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare master $name"
    }
    dict set masters $kind $master
    set width [expr {$width + $count * [$master getWidth] / $unit}]
  }

  # keep-outs: macros and blocks with their halo, and every placement
  # blockage (the engine's bottom row, the top's channel between the
  # engine columns)
  set keepouts {}
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks $box
      lappend keepouts [list [expr {[$box xMin] / $unit - $spare_halo}] [expr {[$box yMin] / $unit - $spare_halo}] \
        [expr {[$box xMax] / $unit + $spare_halo}] [expr {[$box yMax] / $unit + $spare_halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
      [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
  }

  # free row segments: each row less the keep-outs and the 1.5 um band at
  # the die edge, which the engine's abstract leaves open, long enough for
  # a cluster with a site to spare on each side
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [expr {[$box yMin] / $unit}]
    set y1 [expr {[$box yMax] / $unit}]
    if {$y0 < $die_y0 + $spare_edge || $y1 > $die_y1 - $spare_edge} {
      continue
    }
    set spans [list [list [expr {max([$box xMin] / $unit, $die_x0 + $spare_edge)}] \
      [expr {min([$box xMax] / $unit, $die_x1 - $spare_edge)}]]]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$ky1 <= $y0 || $ky0 >= $y1} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span sx0 sx1
        if {$kx1 <= $sx0 || $kx0 >= $sx1} {
          lappend cut $span
          continue
        }
        if {$kx0 > $sx0} {
          lappend cut [list $sx0 $kx0]
        }
        if {$kx1 < $sx1} {
          lappend cut [list $kx1 $sx1]
        }
      }
      set spans $cut
    }
    foreach span $spans {
      lassign $span sx0 sx1
      if {$sx1 - $sx0 >= $width + 1.0} {
        lappend segments [list [expr {$sx0 + $width / 2 + 0.5}] [expr {$sx1 - $width / 2 - 0.5}] \
          [expr {($y0 + $y1) / 2}] $row]
      }
    }
  }
  if {[llength $segments] == 0} {
    error "no free row can hold a spare cluster"
  }

  # the logic's cells, and the free segments, for the cover
  # (scripts/spare_places.py)
  set input [open $build/spares.in w]
  set logic 0
  foreach inst [$block getInsts] {
    if {![spare_logic_cell $inst]} {
      continue
    }
    # cells that still stand over a block move to the nearest rows in
    # legalization
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over 0
    foreach area $blocks {
      if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
        set over 1
        break
      }
    }
    if {!$over} {
      puts $input [format "cell %.3f %.3f" [expr {$x / $unit}] [expr {$y / $unit}]]
      incr logic
    }
  }
  # the rows themselves, every fourth one in 2 um steps, so that cells that
  # later stages put into an empty part of a row are in reach too
  set rows [$block getRows]
  foreach row $rows {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
    if {round(([$box yMin] / $unit - $die_y0) / ([$box dy] / $unit)) % 4} {
      continue
    }
    for {set x [expr {[$box xMin] / $unit + 1.0}]} {$x < [$box xMax] / $unit} {set x [expr {$x + 2.0}]} {
      puts $input [format "area %.3f %.3f" $x $y]
    }
  }
  set row_height [expr {[[[lindex $rows 0] getBBox] dy] / $unit}]
  foreach segment $segments {
    lassign $segment x0 x1 yc row
    puts $input [format "segment %.3f %.3f %.3f %d %d" $x0 $x1 $yc \
      [expr {round(([[$row getBBox] yMin] / $unit - $die_y0) / $row_height)}] [lsearch -exact $rows $row]]
  }
  close $input
  set target [expr {$spare_reach - 2.0}]
  set places {}
  if {[catch {exec python3 scripts/spare_places.py $build/spares.in $build/spares.out --target $target} text]} {
    puts $text
    error "no cover of the logic by spare clusters"
  }
  puts $text
  set output [open $build/spares.out]
  while {[gets $output line] >= 0} {
    lassign $line px py index
    lappend places [list $px $py [lindex $rows $index]]
  }
  close $output

  # the clusters, each in one row centred on its place
  set clock_net [[$block findBTerm core_clk] getNet]
  if {$clock_net eq "NULL"} {
    error "no core_clk net for the spare flops"
  }
  set index 0
  set created 0
  foreach place [lsort -real -index 1 [lsort -real -index 0 $places]] {
    lassign $place px py row
    set cluster [format "c%02d" $index]
    set low [odb::dbNet_create $block spare_${cluster}_low]
    set x [expr {$px - $width / 2}]
    set orient [$row getOrient]
    set y [[$row getBBox] yMin]
    set members {}
    foreach {kind name count} $spare_contents {
      set master [dict get $masters $kind]
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}$k]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $unit)}] $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth] / $unit}]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$kind eq "tie" && [$iterm isOutputSignal]} {
            $iterm connect $low
          } elseif {$kind eq "dff" && $pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        lappend members [list $kind $inst]
        incr created
      }
    }
    foreach member $members {
      lassign $member kind inst
      if {$kind ne "dff"} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    set_dont_touch [get_nets [$low getName]]
    incr index
  }
  puts [format "spares: %d clusters, %d cells, cluster %.2f um wide, for %d logic cells" $index $created $width $logic]
  global_connect
  return $index
}
