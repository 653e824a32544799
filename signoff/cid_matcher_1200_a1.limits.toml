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

# Nets that the change may route anew, by the patch:
#   new nets of the change: the next state of the 5 peak flops, the 5-bit compare with
#     store_used, the load and the clear, the read multiplexer's STORE_PEAK term into
#     read_snapshot bits 4:0, the decode of word 22 in the register block and in the AHB slave,
#     and the ID bits 1:0 into ahb_hrdata
#   old next-state nets that lose a flop pin: read_snapshot bits 4:0, ahb_hrdata bits 1:0,
#     and the AHB slave's state, ahb_hresp, ahb_hreadyout, request_address and request_write
#   nets that gain a load: store_used bits 4:0, the address register, count_clear,
#     core_down_seen, ahb_haddr bits 6:2, and the outputs of the 5 spare flops taken for peak
#   tie nets of the spare groups whose cells are used, two a group
# 250 is a first figure, to be replaced by the sum of these terms once the change is mapped.
[[goal]]
figure = "nets_rerouted"
max = 250
