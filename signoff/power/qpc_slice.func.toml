# functional peak: the bench's workload window, register files at their functional power; the activity is
# u_slice1's (the bench instance of designs/qpc_slice.json), which dispatch gives the workload's back-to-back
# queue pair (qpn 5, qpn[1:0] = 1) and about 0.43 events per cycle, against about 0.19 and none back to back
# at u_slice0
# the check adds macro_mw to a register file's own Liberty power (4.7 mW), so each counts at 6.7 mW, not 2.0
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
macro_mw.fakeregfile_128x64 = 2.0
