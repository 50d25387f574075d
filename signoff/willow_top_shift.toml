# FULL-RATE SHIFT WITH LFSR FILL
# Each lane counts the 18.3 mW of the lane's own shift run (sign-off of the
# lane with workload shift, lane run 23: 18.32 mW, its SRAMs at 0.2 mW), in place of its
# acquisition power. Power is taken over the fill window that the bench
# prints, in which every level shifts on its phase with the LFSR filling.
[power]
mode = "shift"
workload = "test=shift_fill,seed=10"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.willow_lane = 18.3
