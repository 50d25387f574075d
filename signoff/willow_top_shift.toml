# FULL-RATE SHIFT WITH LFSR FILL
# Each lane counts the 18.2 mW of the lane's own shift run (sign-off of the
# lane with workload shift, its SRAMs at 0.2 mW), in place of its
# acquisition power.
[power]
mode = "shift"
workload = "test=shift_fill,seed=10"
macro_mw.willow_lane = 18.2
