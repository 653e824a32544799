SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_CHANGE = gatesyn tools/change_synth.tcl
LAYOUT = laypnr -no_init -no_splash -exit

# commands that the flow and the checks need from the machine
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

# activity of one scope of a run in SAIF, from a time in ps on if one is given
SIMULATE_ACTIVITY = --activity $(1) --activity-scope $(2) $(if $(3),--activity-from $(3))
# one module in two states: each unknown that it assigns becomes one value drawn at the start
SIMULATE_TWO_STATE = --two-state=0 --two-state-module $(1)
