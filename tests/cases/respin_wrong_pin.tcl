# the B1 respin with a bad row: remap7496/A of B0's final netlist is not on the
# second_live tree, so the respin must stop before any pin moves
set stage 11_wrong_pin
set stage_label wrong_pin
set allocator_layout "B0, wrong pin"
set allocator_changes {
    remap7496 A  second_live {pin B}      "ready: the wrong input of the cell"
}
source eco/allocator_rewire.tcl
