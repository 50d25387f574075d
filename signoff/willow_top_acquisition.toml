# SUSTAINED ACQUISITION
# Each lane counts its own run's power, which holds its six SRAMs at 1.6 mW.
[power]
mode = "func"
workload = "test=workload"
