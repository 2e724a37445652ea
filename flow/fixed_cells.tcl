# Fixed places for single cells: the tree roots, the scan clock's branches and the output port buffers

# Boxes of the cells that are fixed already, kept as cells are placed here
proc fixed_boxes {} {
  if {![info exists ::fixed_boxes]} {
    set ::fixed_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} continue
      set box [$inst getBBox]
      lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $::fixed_boxes
}

# Places a cell on the row nearest to (x, y) in um, as near to x as the fixed cells allow, and fixes it
proc place_beside {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set row_bottom [$box yMin]
  set site [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set location_x [expr {[$box xMin] + $site * round(($target_x - [$box xMin]) / double($site))}]
  set location_x [expr {max([$box xMin], min($location_x, [$box xMax] - $width))}]

  # Step away from taps and other fixed cells, towards the middle of the row
  set step [expr {$location_x > ([$box xMin] + [$box xMax]) / 2 ? -$site : $site}]
  set row_boxes {}
  foreach other [fixed_boxes] {
    lassign $other x0 y0 x1 y1
    if {$y0 < $row_bottom + $height && $row_bottom < $y1} { lappend row_boxes $other }
  }
  while 1 {
    set clear 1
    foreach other $row_boxes {
      lassign $other x0 y0 x1 y1
      if {$x0 < $location_x + $width && $location_x < $x1} {
        set clear 0
        break
      }
    }
    if {$clear} break
    incr location_x $step
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $location_x $row_bottom
  $inst setPlacementStatus FIRM
  lappend ::fixed_boxes [list $location_x $row_bottom [expr {$location_x + $width}] [expr {$row_bottom + $height}]]
  puts [format "fixed: %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$location_x / double($dbu)}] [expr {$row_bottom / double($dbu)}]]
}
