# Extract a routed database

# Extraction changes the router's patches in the database, which the detailed router then reads
# as diagonal wires (DRT-1010). It therefore runs in a session of its own, which writes the SPEF
# files and no database. Slow takes the maximum and fast the minimum RC rules of the kit.
source [file join [file dirname [info script]] platform.tcl]
read_db $::env(EXTRACT_DB)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(EXTRACT_SPEF)_$corner.spef
}
