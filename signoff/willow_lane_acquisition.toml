# SUSTAINED ACQUISITION
# Each SRAM counts 1.6 mW while the lane accumulates and searches.
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeregfile_128x64 = 1.6
