# shift peak: the bench's scan shift window, register files idle at their shift power; u_slice1's chains
# carry the random data that the bench puts on scan_in[23:16], which the RTL top wires to them
# the check adds macro_mw to a register file's own Liberty power (0.67 mW in this window), so each counts at 0.87 mW
[power]
mode = "shift"
workload = "test=shift +period_ns=10 +ring_period_ns=10"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
macro_mw.fakeregfile_128x64 = 0.2
