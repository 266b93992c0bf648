# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the M9 straps up with the bump columns
# The bump array is centred on the die. Each column gets a VDD strap 2.5 um
# west of the bump centre and a VSS strap 2.5 um east of it, repeated every
# 10 um, so a pad of either net covers two of its own straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set pitch $::env(BUMP_PITCH)
set columns [expr {int(floor(($die_width - $::env(BUMP_PAD)) / $pitch)) + 1}]
set first_bump_x [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set strap_pitch $::env(BUMP_STRAP_PITCH)
set strap_width $::env(BUMP_STRAP_WIDTH)
set core_x [expr {[$core xMin] / double($dbu)}]
set m9_offset [expr {fmod($first_bump_x - $strap_pitch / 4.0 - $core_x + 10 * $strap_pitch, $strap_pitch)}]
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]

# Rails and straps for the strip cells, M7 over the tiles, M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Use wider cut pitches above M6, since the default via arrays break the V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 pins from M7
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells hdu_tile -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
