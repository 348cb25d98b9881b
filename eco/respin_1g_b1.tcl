# grade B1 on the grade's routed database
set stage 9_allocator
set stage_label allocator
source eco/allocator_1g.tcl
source eco/allocator_rewire.tcl
