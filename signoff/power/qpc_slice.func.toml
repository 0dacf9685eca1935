# functional peak: the bench's workload window, register files at their functional power
# the check adds macro_mw to a register file's own Liberty power (4.7 mW), so each counts at 6.7 mW, not 2.0
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeregfile_128x64 = 2.0
