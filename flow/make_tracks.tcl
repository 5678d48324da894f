source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TOP-LEVEL M7 TRACKS
# The top owns every third M7 track, index 0 mod 3 of the platform pattern
# counted from the die origin. The M7 grid is rebuilt with the other two
# tracks of each triple only, so the router and pdngen never see the top's.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set platform_grid [$block findTrackGrid $m7]

lassign [$platform_grid getGridPatternX 0] x_origin x_count x_step
lassign [$platform_grid getGridPatternY 0] y_origin y_count y_step
if { [$platform_grid getNumGridPatternsX] != 1 } {
  utl::error FLW 701 "M7 has more than one track pattern, so track indices are ambiguous"
}
odb::dbTrackGrid_destroy $platform_grid

set grid [odb::dbTrackGrid_create $block $m7]
set die_width [[$block getDieArea] dx]
foreach index {1 2} {
  set origin [expr { $x_origin + $index * $x_step }]
  set count [expr { ($die_width - $origin) / (3 * $x_step) + 1 }]
  $grid addGridPatternX $origin $count [expr { 3 * $x_step }]
}
$grid addGridPatternY $y_origin $y_count $y_step
utl::info FLW 702 "M7 keeps tracks 1 and 2 mod 3 of pitch [expr { $x_step / 1000.0 }] um"
