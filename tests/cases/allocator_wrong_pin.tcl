# a bad table for scripts/netlist_pins.py: the first row names the pin of B0's
# synthesized ready cell that sits on the head_live tree, not on second_live's
set allocator_layout "B0 synthesis, wrong pin"
set allocator_changes {
    _45578_ A1 second_live {pin A2}       "ready: the wrong input of the cell"
    _45579_ A  head_live   {pin B}        "message ID bit 0 from head_id"
}
