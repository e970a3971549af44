add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 and M6 as the platform has them, and a mesh on M8 and M9 whose
# pins take the supply from the bumps above; each rail has 30% of M8 and of M9 (1.6 um every 5.4 um),
# which the drop analysis with bumps 50 um apart needed to hold the east SRAMs' ground within 3%
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# MESH_STRAP_WIDTH sets the width of the M8 and M9 straps within the same 5.4 um pitch (default 1.6 um)
set mesh_width [expr {[info exists ::env(MESH_STRAP_WIDTH)] ? $::env(MESH_STRAP_WIDTH) : 1.6}]
set mesh_spacing [expr {2.7 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch 5.4 -offset 1.0

# M7 joins M6 to M8 only, and keeps off the reserved tracks (8 in every 24 from the first track in
# the core): each strap is centred on a track in the middle of the 16 free ones of a group, VDD and
# VSS four groups apart
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]] getGridPatternX 0] origin count step
set origin [expr {double($origin) / $dbu}]
set step [expr {double($step) / $dbu}]
set first [expr {ceil(($core_x0 - $origin) / $step)}]
set group_pitch [expr {24 * $step}]
set m7_width 0.288
set m7_centre [expr {$origin + ($first + 16) * $step}]
# M7_STRAP_GROUPS sets the strap pitch of each rail in groups of 24 tracks (default 8), VDD and VSS half of it apart
set m7_groups [expr {[info exists ::env(M7_STRAP_GROUPS)] ? $::env(M7_STRAP_GROUPS) : 8}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch [expr {$m7_groups * $group_pitch}] \
  -spacing [expr {$m7_groups / 2 * $group_pitch - $m7_width}] -offset [expr {$m7_centre - $core_x0}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 arrays at the default pitch break the 45 nm cut spacing, and V8 arrays the M9 rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# each SRAM draws about 7.5 mW (12 mA a rail at 0.63 V), the densest load of the tile; four M5
# straps a rail cross all of its M4 supply stripes, so that none carries more than 3 mA.
# SRAM_MASTER names another SRAM (default fakeregfile_64x64)
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeregfile_64x64"}]
define_pdn_grid -name sram -macro -cells [list $sram_master] -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) 0"
add_pdn_stripe -grid sram -layer M5 -width 0.312 -spacing 0.688 -pitch 2.0 -offset 0.5 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
