# Power grid: rails, M5 and M6 straps over the rows and macros, M7 to M9 mesh

source [file join [file dirname [info script]] setup.tcl]
read_stage 4_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.2

# Centre the M7 pairs on the link macro columns
# The links draw the most current for their area, and their drop peaked where it ran along M6 to a strap
# beside them. At a 21.6 um pitch some payload macro always had no M7 above it, whatever the offset, so the
# pitch is halved and the straps narrowed to keep the M7 tracks that they take nearly as before.
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set m7_pitch 10.8
set m7_width 0.288
set m7_spacing 0.256
# The offset places the centre line of a pair's first strap
set m7_half_pair [expr {($m7_width + $m7_spacing) / 2}]
set residues {}
foreach link [find_macros fakeram7_256x32 {^u_chunk_mgr\.}] {
  set box [$link getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set residue [expr {fmod($center - $core_x - $m7_half_pair, $m7_pitch)}]
  if {[llength $residues] > 0 && $residue - [lindex $residues 0] > $m7_pitch / 2} {
    set residue [expr {$residue - $m7_pitch}]
  }
  if {[llength $residues] > 0 && [lindex $residues 0] - $residue > $m7_pitch / 2} {
    set residue [expr {$residue + $m7_pitch}]
  }
  lappend residues $residue
}
if {[llength $residues] == 0} {
  error "grid: no link macro found to place the M7 straps on"
}
set m7_offset [expr {round(1000 * [tcl::mathop::+ {*}$residues] / [llength $residues]) / 1000.0}]
puts "Grid: M7 offset $m7_offset um over [llength $residues] link macros"
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# Set the M8 pairs at half the M9 pitch, as far from the north edge as from the south edge
# With a fixed offset from the south edge the highest VDD pair no longer fitted under the north edge, and the
# north rows reached M8 over 20 um of M7. M8 carries no signals, so the closer pitch costs no tracks.
set core_height [expr {[$core dy] / 1000.0}]
set m8_pitch 10.8
set m8_pair [expr {2 * 1.6 + 1.0}]
set m8_count [expr {int(($core_height - $m8_pair) / $m8_pitch) + 1}]
set m8_margin [expr {($core_height - ($m8_count - 1) * $m8_pitch - $m8_pair) / 2}]
set m8_offset [expr {round(1000 * ($m8_margin + 1.6 / 2)) / 1000.0}]
puts "Grid: $m8_count M8 pairs from $m8_offset um"
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0

# Space the upper vias as the kit's rules ask; the default arrays break V6 and V8 spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The 0.288 um crossings take the kit's long V6 cut, which needs a 0.34 um pitch along its length
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid joins the memories' M4 supply pins to the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [list $floorplan_macro_halo $floorplan_macro_halo $floorplan_macro_halo $floorplan_macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# The link macros are only 8.4 um wide, so the core's M5 straps cross each of them once or twice, and the
# drop peaked there. Their own M5 straps at a fifth of the core's pitch, tied to the M6 straps, give their
# supply pins five times the vias.
define_pdn_grid -name links -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {0 0 0 0}
add_pdn_stripe -grid links -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid links -layers {M4 M5}
add_pdn_connect -grid links -layers {M5 M6}

pdngen

save_stage 5_grid
