SIMULATE = poppy sim --threads 4
SIMULATE_GATES = $(SIMULATE) -nospecify
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN_NAME) --blackbox $(SRAM_MACRO) --remove-port scan_out
EQUIV = eqcheck --config
EQUIV_JOB = tools/equiv_job.yaml.in
EQUIV_SYNTHESIZE = gatesyn tools/synth_stages.tcl
