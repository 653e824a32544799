# B0 against A0's routed netlist, register by register: the ECO only sizes cells and adds buffers
EQUIV_B0_JOB = tools/equiv_b0_job.yaml.in

# A1 against the grade's routed netlist, register by register, with the registers of the change cut
EQUIV_A1_JOB = tools/equiv_a1_job.yaml.in
