# diamantina_attn power grid: rails on M1 and M2, M5 straps, an M8/M9 mesh down to the partitions' M5 pins

source flow/setup.tcl
read_db $out/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells and mesh
# The stacked vias use a wider cut pitch, because the default arrays break the V6 and V8 spacing rules.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4, under the M5 straps
define_pdn_grid -name sram -macro -cells $macros -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

# partition supply pins on M5, under the mesh
define_pdn_grid -name partition -macro -cells attn_partition -halo {1 1 1 1}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.114 0.114}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/pdn.odb
