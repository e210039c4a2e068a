# ============================================================================
# pdn.tcl
# Top power grid, M5/M6 over logic to an M8/M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid and the mesh over everything
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54   -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54   -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.80 -offset 1.000
# M8 and M9 carry no signals. At a 25 um pitch and 1.6 um straps the static
# drop read 4.19% on VDD and 4.62% on VSS against 2.0%, worst in the north
# strip beyond the last row of VSS bumps (run top_route). The straps now
# stand at half that pitch, 1.8 um wide and 1.0 um apart (the deck's
# spacing for wide M8 and M9 edges; its widest strap is 2 um).
add_pdn_stripe -grid core -layer M8 -width 1.800 -spacing 1.000 -pitch 12.50 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.800 -spacing 1.000 -pitch 12.50 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Wider cut pitches keep pdngen's via arrays within the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the core grid's straps stop at this grid's halo. At a halo of 1 um,
# the same as the rows' (MACRO_ROWS_HALO_Y), the first rail beyond each macro
# tier lay at the ends of the cut M5 straps with no via to them, and the
# cells on it read the worst static drop of the die: 19.1 mV on VDD above
# the south tier (y 96.39 um, in all four channels) and 17.1 mV on VSS
# above the north tier (y 265.14 um), against 14 mV, 2.0% (run relayout2).
# The straps now stop 0.5 um from a macro, short of the rows.
#
# Their M4 supply pins are reached from M5 straps of their own grid,
# which join the core grid's M6 straps. They are not joined to M7 directly:
# where an M5 strap ran under an M7 strap, pdngen filled the whole overlap
# with vias and an M6 landing 84 um long, and 36 such upright M6 walls cut
# every east-west M6 track over their macros (capacity 0 in global route,
# run top_route)
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.500
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Partitions: their M6 strap pins are joined from the top's M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bw_channel -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
