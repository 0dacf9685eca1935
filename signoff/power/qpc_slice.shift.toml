# shift peak: the bench's scan shift window, register files idle at their shift power
# the check adds macro_mw to a register file's own Liberty power (0.67 mW in this window), so each counts at 0.87 mW
[power]
mode = "shift"
workload = "test=shift +period_ns=10 +ring_period_ns=10"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
macro_mw.fakeregfile_128x64 = 0.2
