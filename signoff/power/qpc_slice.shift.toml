# shift peak: the bench's scan shift window, register files idle at their shift power
[power]
mode = "shift"
workload = "test=shift +period_ns=10 +ring_period_ns=10"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
macro_mw.fakeregfile_128x64 = 0.2
