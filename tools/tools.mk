SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -no_init -no_splash -exit
