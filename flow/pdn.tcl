# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 along the rows
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# mesh: M8 straps run between the rails, one of each net every 0.54 um, so that no rail
# lies under an M8 strap and every rail reaches M9 by its own via stacks. Each net sees
# about 1.6 ohm a square in each direction (0.401 ohm a square on M8 and M9, at 26% and
# 25% of the width), sized for 2% drop from bumps on a 50 um pitch.
add_pdn_stripe -grid core -layer M8 -width 0.14 -spacing 0.13 -pitch 0.54 -offset 0.135 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 2.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}

# rails to M9 by via stacks two cuts wide, to leave M3 to M7 to signals; the 0.114 um
# cut pitch keeps V6 and V8 cuts apart as the deck wants
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# srams: M5 straps over each macro, down to its M4 pins and up to M8
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.114 0.114}
