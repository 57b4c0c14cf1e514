# ---------------------------------------------------------------------------
# regions.tcl
# New cells join the spine region they stand in
# ---------------------------------------------------------------------------
# The legaliser moves a cell that belongs to no group out of every region,
# so tree and repair cells added inside a spine region would be pushed up
# to its edge. Each new cell joins the group of the region that holds it.

# Names of all instances, to tell new cells from old later
proc nefta_instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Group of the region that holds a point (dbu), or NULL
proc nefta_region_group {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set groups [$region getGroups]
        if {[llength $groups] > 0} {
          return [lindex $groups 0]
        }
      }
    }
  }
  return NULL
}

# Cells made since the names were taken join their region; returns the count
proc nefta_join_regions {names} {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $names [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set group [nefta_region_group $x $y]
    if {$group ne "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  return $joined
}
