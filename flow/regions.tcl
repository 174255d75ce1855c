# ----------------------------------------------------------------------
# regions.tcl    Placement fence of the vertex unit
# ----------------------------------------------------------------------

# The fence holds the cells that the area breakdown charges to the vertex
# unit and to its pose parameters, listed by name from the synthesized
# netlist, over the previous-row macro's pin side. It stands for global
# placement and legalization only.
proc fence_vertex_unit {cells_file} {
  global vertex_fence_width vertex_fence_depth halo
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set macro [$block findInst vertex.previous_row.macro]
  if {$macro eq "NULL"} {
    error "the design has no previous-row macro"
  }
  set box  [$macro getBBox]
  set core [$block getCoreArea]

  set region [odb::dbRegion_create $block vertex_side]
  $region setRegionType EXCLUSIVE
  set x1 [expr {min([$core xMax], [$core xMin] + round($vertex_fence_width * $dbu))}]
  set y1 [expr {[$box yMax] + round(($halo + $vertex_fence_depth) * $dbu)}]
  odb::dbBox_create $region [$core xMin] [$box yMin] $x1 $y1
  set group [odb::dbGroup_create $region vertex_cells]

  set listed [open $cells_file]
  set names [split [read $listed] "\n"]
  close $listed
  set members 0
  foreach name $names {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $group addInst $inst
      incr members
    }
  }
  if {$members < 0.9 * ([llength $names] - 1)} {
    error "only $members of [expr {[llength $names] - 1}] listed vertex cells found"
  }
  set adopted [adopt_cells $group]
  puts [format "vertex fence: %d listed cells, %d buffers and ties adopted, %.1f x %.1f um" \
    $members $adopted [expr {double($x1 - [$core xMin]) / $dbu}] [expr {double($y1 - [$box yMin]) / $dbu}]]
  return $group
}

# Buffers, inverters and ties join the fence when most of the pins that
# they meet are in it, so that legalization keeps them beside the unit.
proc adopt_cells {group} {
  set block   [ord::get_db_block]
  set adopted 0
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
        continue
      }
      set inside  0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[$neighbour getGroup] ne "NULL" || [$neighbour getName] eq "vertex.previous_row.macro"} {
            incr inside
          } else {
            incr outside
          }
        }
      }
      if {$inside > 0 && $inside >= $outside} {
        $group addInst $inst
        incr adopted
      }
    }
  }
  return $adopted
}

proc release_vertex_fence {} {
  set block [ord::get_db_block]
  set group [$block findGroup vertex_cells]
  if {$group ne "NULL"} {
    odb::dbGroup_destroy $group
  }
  set region [$block findRegion vertex_side]
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
