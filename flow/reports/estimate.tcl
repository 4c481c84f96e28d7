# Netlist and estimated parasitics of a placed level, laid out as the sign-off writes its own

source flow/setup.tcl
read_db $out/place.odb
source $platform/setRC.tcl
set_layers

set target $::env(REPORT_OUT)
file mkdir $target/layout $target/parasitics

# taps and fill stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $target/layout/final.v

# ASAP7 has one set of RC rules, so both corners get the same file.
estimate_parasitics -placement -spef_file $target/parasitics/SS.spef
file copy -force $target/parasitics/SS.spef $target/parasitics/FF.spef
