# vrf_quadrant in capture mode

# The partition cannot tell capture from functional mode: its clock port carries the core clock
# and scan_enable is low in both.
source flow/sdc/vrf_quadrant_func.sdc
