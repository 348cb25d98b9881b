# stepping B1 on B0's routed database
set stage 11_allocator
set stage_label allocator
source eco/allocator_b0.tcl
source eco/allocator_rewire.tcl
