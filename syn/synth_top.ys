# Synthesis of the full device
# Run from the repository root through syn/pnr_full.sh, which writes the netlist

read_verilog -DSYNTHESIS rtl/*/*.v

synth_ecp5 -nowidelut -top alder_rnic_top
