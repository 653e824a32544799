SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_CHANGE = gatesyn tools/change_synth.tcl
LAYOUT = laypnr -no_init -no_splash -exit

# commands that the flow and the checks need from the machine
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck
