# Synthesis for the LFE5U-85F: yosys -c flow/synth.tcl, with TOP, RTL_FILES, OUT_JSON and OUT_STAT set
yosys -import

set top $::env(TOP)
foreach file $::env(RTL_FILES) {
    read_verilog -DSYNTHESIS -Irtl $file
}

synth_ecp5 -nowidelut -top $top -json $::env(OUT_JSON)
tee -o $::env(OUT_STAT) stat
