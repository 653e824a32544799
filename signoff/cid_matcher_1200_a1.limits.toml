# A1 changes the grade in metal and via layers alone, on the spare cells that its base already holds
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets that the change may route anew, from its mapping on the spare cells (eco/a1/plan.py):
#   nets of the change's logic, its spare buffers and inverter pairs and the peak flops, with the
#     taken-over next-state and term nets and the base's nets that gain a load: 242 in the
#     mapping of 127 spare logic cells, 49 buffers and inverters and 5 flops, about 250 in all
#   tie nets of the spare groups whose inputs change: at most 2 a group, about 35 groups, 70
#   held nets released where held wires shut in a spare pin or left a router violation: up to
#     3 rounds of about 30, 90
# 250 + 70 + 90 = 410. The recorded layout routed 272, all of them changed nets, none released.
[[goal]]
figure = "nets_rerouted"
max = 410
