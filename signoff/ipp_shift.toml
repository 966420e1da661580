# Shift workload: random patterns on the four staggered scan clocks
[power]
mode = "shift"
workload = "test=shift"
