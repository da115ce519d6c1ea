# Netlist of a level's placed and stitched database, for the scan shift check.
read_db $::env(RESULTS_DIR)/3_place.odb
write_verilog $::env(NETLIST_FILE)
