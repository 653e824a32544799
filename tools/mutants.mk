# a mutant's netlist against the released one, with registers free after the resets
MUTANT_JOB = tools/mutant_job.yaml.in
