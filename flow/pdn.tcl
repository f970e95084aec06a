set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 runs upright over the logic and across the macros' M4 supply pins.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# A pair of M6 straps every 17 rows covers about 18.5% of the M6 tracks, under the 20% allowed.
# The layer allows no width between 0.288 and 0.416 um. Pairs of 0.416 um straps would need a
# pitch of 6 um to stay under 20%, for about the same resistance.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.59 -offset 0.513

# M7 and the bumps
# The chip's bumps sit on a 40 um grid centred on the outline, with a 12 um pad, and each feeds
# every M7 strap of its net under its pad. Six VDD and VSS pairs of straps in each 40 um, centred
# 3.333 um either side of each bump column, put two straps of each net under every site and cover
# about 21% of the M7 tracks, under the 25% allowed. 0.544 um is the widest strap that the layer
# allows. The offset places the centre of the first strap.
set m7_width 0.544
set m7_spacing 0.6
set m7_pitch 6.667
set centre [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set core_west [expr {double([$core xMin]) / $dbu}]
set first_strap [expr {$centre + $m7_pitch / 2 - ($m7_width + $m7_spacing) / 2}]
set m7_offset [expr {fmod($first_strap - $core_west, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $m7_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart and the deck wants 45, so the cuts keep an 80 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# macros
# Every macro keeps R0 or MY, and its supply pins run along M4. Each draws about 9 mA, which the
# core's M5 pairs every 5.4 um would bring to an 8.36 um wide register file on one or two straps,
# so the macro grid lays its own M5 pairs every 2.16 um across each macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
