# Synthesis of the full device
# Run from the repository root through syn/pnr_full.sh, which writes the netlist

read_verilog -DSYNTHESIS rtl/*/*.v

synth_ecp5 -nowidelut -top alder_rnic_top

# Flatten the bus pin logic, which synth_ecp5 keeps apart so that ABC cannot
# bury BLAST_N deep in the READY_N logic, so the netlist is flat for checks
setattr -mod -unset keep_hierarchy host_bus_pins
flatten
