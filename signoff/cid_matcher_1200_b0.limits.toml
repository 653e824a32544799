# B0 of the 1.2 GHz grade is also held to every limit of the grade, whose locked file its
# configuration includes. Its own goals recover power and area against the grade's recorded
# 90.7 mW and 10,270 um2, on the same whole workload run.
kind = "block"
kit = "asap7"

# SRAM clock gates stop the SRAM clocks on about 71.5% of the run's cycles, which saves about
# 18.5 mW; 2.8 mW is left for the gates, the launch branch's buffers and the high-water mark
[[goal]]
figure = "power_mw"
max = 75.0

# 5% under the grade's standard-cell area
[[goal]]
figure = "cell_area_um2"
max = 9750
