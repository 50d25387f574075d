# FULL-RATE SHIFT WITH LFSR FILL
# The lane shifts on one core pulse in four, and each SRAM counts 0.2 mW.
# Power is taken over the fill window that the bench prints, from a run
# whose clock has the shift period throughout.
[power]
mode = "shift"
workload = "+test=shift_fill +seed=11 +period_ns=3.556 +shift_period_ns=3.556"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeregfile_128x64 = 0.2
