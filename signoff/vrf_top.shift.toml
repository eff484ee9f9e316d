# Shift workload: every flop at 50% toggle, SRAMs held
[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeram7_64x256 = 0.17
