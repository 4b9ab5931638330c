# Top power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps over the top's own rows, and a mesh on M8 and M9
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M8 and M9 carry no signals, so their straps take two thirds of each layer,
# close to the deck's 2 um width limit. Straps of 1.6 um at a 10.8 um pitch
# dropped 4.3% between the bumps and the slices on run r2's layout.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 0.4 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 0.4 -pitch 5.4 -offset 1.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The default via arrays above M6 break the deck's cut spacing (V6 and V8).
# A stack from a 0.12 um M5 strap to the 1.6 um M8 strap drew M6 pads 1.54 um
# tall (M6.W.2 allows 0.64) and V7 cuts past the M7 pad's end (V7.M7.EN.1);
# six rows of cuts give 0.44 um pads and equal cut rows on every layer.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Via stacks from the M8 mesh down to each slice's M5 supply pins. The halo
# is half the rows' 1.08 um, so that the top's M5 straps reach the first rail
# of each channel; with a full halo that rail was fed only from the die edge
# and a buffer on it dropped 2.8% on VSS.
define_pdn_grid -name slices -macro -cells adf_slice -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
