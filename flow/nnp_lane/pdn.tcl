# CORE GRID
# M6 straps are the block's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 pairs every 2.16 um keep a cell within about 1 um of a via stack. At 4.32 um the clock tree's
# largest buffers read 6 mV of drop, over the 4.9 mV of the partition's share.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# SRAM supplies are M4 rails under the core's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

# REGISTER FILE
# The 64x64 register file is 8.4 um wide, so the core's M5 straps cross it once a net and its 1.5 mW
# came through that one strap (12 mV of drop). Its own grid lays an M5 pair every 0.86 um over it.
define_pdn_grid -name register_file -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo $macro_halo
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 0.864 -offset 0.3
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
