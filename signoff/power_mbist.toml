# activity for power: the bench's clean run of the memory test, with the function idle
[power]
workload = "test=idle,then=mbist"
from_ns = "mbist_window_start_ns"
to_ns = "mbist_window_end_ns"
