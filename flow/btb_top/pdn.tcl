# btb_top power grid

# Join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the banks' centre lines
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[$block findInst u_bank0] getBBox]
set east [[$block findInst u_bank1] getBBox]
set west_centre [expr {([$west xMin] + [$west xMax]) / 2.0 / $dbu}]
set east_centre [expr {([$east xMin] + [$east xMax]) / 2.0 / $dbu}]

# Space the M7 straps
# VSS runs on each bank's vertical centre line and VDD halfway between, so the straps over every bank
# stand symmetric about its centre lines, and the bank's M6 pins meet the same crossings in all four
# orientations. A pitch of an eighteenth of the banks' distance gives a pair of straps every 7.05 um,
# so both rails cross every register file.
set m7_width 0.544
set m7_pitch [expr {($east_centre - $west_centre) / 18}]
set m7_offset [expr {fmod($west_centre, $m7_pitch)}]
puts [format "pdn: M7 straps %.3f um wide, pitch %.3f um, VSS on x = %.3f and %.3f um" \
  $m7_width $m7_pitch $west_centre $east_centre]

# Build the core grid
# M1 and M2 follow the rows in the top's region, M5 and M6 strap them there, M7 runs over the whole die
# and takes the banks' M6 pins, and M8 and M9 spread the supply from the bumps. The M9 straps
# alternate between the rails every 5 um, so each 16 um bump pad covers two straps of its own. The
# first M5 strap stands 2.7 um inside the die, clear of the fill pins' vias at the west and east edges.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 1.7

# Join the layers
# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules, so
# their cuts are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the banks
# The M7 straps drop onto each bank's M6 supply pins. The halo is narrower than the rows' keep-out, so
# that the spine's M5 straps still reach the last rail below a bank.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells btb_bank -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# Join the register files
# Their supply pins are M4 rails across the whole macro. Their own M5 and M6 straps take vias from those
# rails and reach the core grid's M7 straps, which cross every file.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.36
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.384 -pitch 2.7 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
