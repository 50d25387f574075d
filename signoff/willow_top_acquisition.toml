# SUSTAINED ACQUISITION
# Each SRAM counts 1.6 mW, and each lane its own run's power.
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeregfile_128x64 = 1.6
