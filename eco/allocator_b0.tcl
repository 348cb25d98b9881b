# pin changes of the allocator fix on B0's netlist, read by respin_b1.tcl and
# flow/b1_room.tcl: instance, pin, the register whose inverter and buffer tree
# the pin leaves, and the net that it joins instead
set allocator_layout B0
set allocator_changes {
    _42766_ B1 second_live {pin B2}       "ready: the live head alone stops a take"
    _42778_ A2 second_live {pin A1}       "step: the entry after a live head is never skipped"
    _42780_ A1 second_live {pin A2}       "step: the entry after a live head is never skipped"
    _42767_ A1 head_live   {pin B2}       "message ID bit 0 from head_id"
    _42767_ B1 head_live   {pin B2}       "message ID bit 0 from head_id"
    _42770_ A1 head_live   {pin B2}       "message ID bit 1 from head_id"
    _42770_ B1 head_live   {pin B2}       "message ID bit 1 from head_id"
    _62508_ A1 head_live   {pin B2}       "message ID bit 2 from head_id"
    _62508_ B1 head_live   {pin B2}       "message ID bit 2 from head_id"
    _62509_ A1 head_live   {pin B2}       "message ID bit 3 from head_id"
    _62509_ B1 head_live   {pin B2}       "message ID bit 3 from head_id"
    _62510_ A1 head_live   {pin B2}       "message ID bit 4 from head_id"
    _62510_ B1 head_live   {pin B2}       "message ID bit 4 from head_id"
    _62513_ A1 head_live   {pin B2}       "message ID bit 5 from head_id"
    _62513_ B1 head_live   {pin B2}       "message ID bit 5 from head_id"
    _62514_ A1 head_live   {pin B2}       "message ID bit 6 from head_id"
    _62514_ B1 head_live   {pin B2}       "message ID bit 6 from head_id"
    _62515_ A1 head_live   {pin B2}       "message ID bit 7 from head_id"
    _62515_ B1 head_live   {pin B2}       "message ID bit 7 from head_id"
    _62516_ A1 head_live   {pin B2}       "message ID bit 8 from head_id"
    _62516_ B1 head_live   {pin B2}       "message ID bit 8 from head_id"
    _62517_ A1 head_live   {pin B2}       "message ID bit 9 from head_id"
    _62517_ B1 head_live   {pin B2}       "message ID bit 9 from head_id"
    _62485_ C  head_live   {inverse u_replica_table.head_id[9]} "lap: no carry from a second offer at the wrap"
}
