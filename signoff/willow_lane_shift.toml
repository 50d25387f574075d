# FULL-RATE SHIFT WITH LFSR FILL
# The lane shifts on one core pulse in four, and each SRAM counts 0.2 mW.
[power]
mode = "shift"
workload = "test=shift_fill"
macro_mw.fakeregfile_128x64 = 0.2
