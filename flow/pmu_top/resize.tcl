# setup repair before the tree
# The broadcast to the far tiles runs about 450 um, and the slew repair alone
# strings small buffers along it. Setup repair on ideal clocks sizes and
# buffers these paths while the cells can still be legalized around them.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
