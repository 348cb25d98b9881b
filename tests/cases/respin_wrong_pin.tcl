# the B1 respin with a bad row: _42766_/A2 of B0's final netlist is not on the
# second_live tree, so the respin must stop before any pin moves
set stage 11_wrong_pin
set stage_label wrong_pin
set allocator_layout "B0, wrong pin"
set allocator_changes {
    _42766_ A2 second_live {pin B2}       "ready: the wrong input of the cell"
}
source eco/allocator_rewire.tcl
