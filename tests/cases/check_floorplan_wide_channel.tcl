# Channels between partitions wider than the requirement's 12 um, which the floorplan check must report
set top_channel 12.096
