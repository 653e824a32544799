# B0 against A0's routed netlist, register by register: the ECO only sizes cells and adds buffers
EQUIV_B0_JOB = tools/equiv_b0_job.yaml.in
