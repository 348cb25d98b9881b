# a bad table for scripts/netlist_pins.py: the first row names the pin of B0's
# synthesized ready cell that sits on the head_live tree, not on second_live's
set allocator_layout "B0 synthesis, wrong pin"
set allocator_changes {
    _45609_ A2 second_live {pin A1}       "ready: the wrong input of the cell"
    _45610_ A1 head_live   {pin B2}       "message ID bit 0 from head_id"
}
