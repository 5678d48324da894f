# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are single 32 nm wires, VDD on track 1 and VSS on track 2 of a
# triple. A wider wire needs 72 nm of spacing, which the top's track between
# triples cannot give. The pitch is a whole number of triples, so every strap
# stays off the top's tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_track m7_count m7_triple
set core_x0 [[$block getCoreArea] xMin]
set m7_first [expr { $m7_track + (($core_x0 - $m7_track) / $m7_triple + 1) * $m7_triple }]
set m7_offset [expr { ($m7_first - $core_x0) / double($dbu) }]
set m7_pitch [expr { 28 * $m7_triple / double($dbu) }]
add_pdn_stripe -grid core -layer M7 -width [expr { [$m7 getWidth] / double($dbu) }] \
  -spacing [expr { [$m7 getSpacing] / double($dbu) }] -pitch $m7_pitch -offset $m7_offset

# M8 and M9 pairs are centred in the core so that every pair lies whole
# inside it. A pair cut by the core edge leaves a V7 at the very end of an M7
# strap, without the line-end enclosure that the DRC deck wants (V7.M7.EN.1).
set core [$block getCoreArea]
set mesh_width 1.6
set mesh_spacing 2.0
set mesh_pitch 20.0
set mesh_pair [expr { 2 * $mesh_width + $mesh_spacing }]
foreach { layer span } [list M8 [expr { [$core dy] / double($dbu) }] M9 [expr { [$core dx] / double($dbu) }]] {
  set pairs [expr { int(($span - $mesh_pair) / $mesh_pitch) + 1 }]
  set offset [expr { ($span - ($pairs - 1) * $mesh_pitch - $mesh_pair) / 2.0 }]
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [format %.3f $offset]
}

# Cut pitches keep V6 and V8 arrays at the spacing that the DRC deck wants,
# which is wider than pdngen's default array.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The SRAM supply rails are on M4 and join the core M5 straps that pass over.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
