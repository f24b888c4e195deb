# activity for power: the steady part of the sustained workload
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
