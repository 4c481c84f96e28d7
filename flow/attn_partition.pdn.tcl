# attn_partition power grid: rails on M1 and M2, straps and block pins on M5

source flow/setup.tcl
read_db $out/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um, which are also the partition's supply pins. The top draws the partition's current
# at the middle of each pin, and with a pair every 5.4 um the 0.12 um pins carried 1.7 points of the top's
# 2.2 to 2.5% (record top_grid). Twice the pins halve each one's current. Wider pins would serve as well, but
# the kit's rules allow M5 only in odd multiples of 24 nm with each V4 as wide as its M5, which pdngen's via
# arrays on a wide strap do not keep.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins on M4, under the core straps
define_pdn_grid -name sram -macro -cells $macros -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/pdn.odb
