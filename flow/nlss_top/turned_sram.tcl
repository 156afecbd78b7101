# the east line buffer under u_diffusion1 turned on its side, flush with the strip's north edge,
# its signal pins on the south edge facing the rows of the strip
set turned [$block findInst u_detector.u_q_buffer1.u_ram]
lassign [size_of [[$turned getMaster] getName]] width height
$turned setPlacementStatus PLACED
set x [expr {[lindex $partition_x 1] + $partition_width - $macro_halo - $height}]
set y [expr {$strip_top - $macro_halo - $width}]
place_macro -macro_name [$turned getName] -location [list $x $y] -orientation R90

# place_macro does not snap a turned macro, so its pins are moved onto the M5 tracks across the
# edge and the M4 track along it
proc track_shift {position layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPattern$axis 0] origin count step
  expr {$origin + round(double($position - $origin) / $step) * $step - $position}
}
set pin [[$turned findITerm addr_in\[0\]] getBBox]
set dx [track_shift [expr {([$pin xMin] + [$pin xMax]) / 2}] M5 X]
set dy [track_shift [expr {([$pin yMin] + [$pin yMax]) / 2}] M4 Y]
lassign [$turned getLocation] left bottom
$turned setPlacementStatus PLACED
$turned setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
$turned setPlacementStatus FIRM
puts "turned [$turned getName] [$turned getOrient] at ([expr {($left + $dx) / double($dbu)}], [expr {($bottom + $dy) / double($dbu)}])"
