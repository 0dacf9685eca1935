# functional peak: the bench's workload window, register files at their functional power
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeregfile_128x64 = 2.0
