# Engine power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The top's rows get M1 and M2 rails with M5 and M6 straps as in the
# slices, which stop at the slices' edges. The M8 straps stop there too,
# and the M9 straps cover the whole die and are the top's supply pins. M7
# carries no straps, since it is the only signal layer over the slices.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
# M8 at twice this density, which brings each spine M5 strap closer to a
# stack, shut enough M6 and M7 tracks with those stacks that global
# routing overflowed, up to 122% along the spine's north rows.
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
foreach strap [top_straps] {
  lassign $strap net x
  add_pdn_stripe -grid core -layer M9 -width $strap_width -nets $net -offset $x -pitch $die_width -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The V6 cuts keep the deck's 45 nm spacing only at this pitch. Seven
# rows keep the stack's M6 and M7 pads within M6's 0.64 um width limit,
# which the full 1.6 um strap width broke in the deck.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
# The V8 cuts need the wider pitch for the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed the M6 straps from M9 as well
# Stacks of two cut columns, as over the slices, at each crossing. The V6
# cuts are 0.288 um bars, which keep the deck's 45 nm spacing only 0.34 um
# apart. Rows 0.078 um apart give four cuts on V6 and V7, and the tool
# widens V8's to 0.098 um, which gives three.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.078} -max_columns 2

# Join the slices
# Each slice's M6 straps meet the M9 straps in stacks of two cut columns,
# 8, 8 and 6 cuts on V6, V7 and V8 for 3.1 ohm. With one column (8.6 ohm)
# and M9 every 10.8 um the slices' pins read 27.7 mV of drop.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch {0.34 0.078} -max_columns 2

# Join the memories
# Their supply pins are M4 bars, which M5 straps cross every 1.08 um. The
# core's straps alone, 5.4 um apart, gave each bar of the 8.36 um wide
# scale file one or two vias, and it read about 20 mV of drop at 11 mW.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list $bank_master $code_master] -halo 1
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

# Join the scale file
# Its M5 straps meet M6 alone. Joined to the M8 straps as well, the narrow
# macro's VSS read 19 mV against 11 mV without.
define_pdn_grid -name scales -voltage_domains CORE -macro -cells [list $scale_master] -halo 1
add_pdn_stripe -grid scales -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid scales -layers {M4 M5}
add_pdn_connect -grid scales -layers {M5 M6}

pdngen
save_stage pdn
