# Functional workload: every bank busy, 50% data toggle, texture returns in every free slot
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram7_64x256 = 1.05
