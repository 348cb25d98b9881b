# pin changes of the allocator fix on B0's netlist, read by respin_b1.tcl and
# flow/b1_room.tcl: instance, pin, the register whose inverter and buffer tree
# the pin leaves, and the net that it joins instead
set allocator_layout B0
set allocator_changes {
    remap7496 B  second_live {pin A}      "ready: the live head alone stops a take"
    _66187_ A3 second_live {pin A2}       "step: the entry after a live head is never skipped"
    _66192_ A2 second_live {pin A1}       "step: the entry after a live head is never skipped"
    _45487_ A  head_live   {qn u_replica_table.head_id[0]} "message ID bit 0 from head_id"
    _45488_ A2 head_live   {pin A1}       "message ID bit 0 from head_id"
    _45491_ A  head_live   {pin B}        "message ID bit 1 from head_id"
    _45492_ A1 head_live   {pin B}        "message ID bit 1 from head_id"
    _62913_ A1 head_live   {pin B2}       "message ID bit 2 from head_id"
    _62913_ B1 head_live   {pin B2}       "message ID bit 2 from head_id"
    _62916_ A1 head_live   {pin B2}       "message ID bit 3 from head_id"
    _62916_ B1 head_live   {pin B2}       "message ID bit 3 from head_id"
    _62919_ A1 head_live   {pin B2}       "message ID bit 4 from head_id"
    _62919_ B1 head_live   {pin B2}       "message ID bit 4 from head_id"
    _62922_ A1 head_live   {pin B2}       "message ID bit 5 from head_id"
    _62922_ B1 head_live   {pin B2}       "message ID bit 5 from head_id"
    _62925_ A1 head_live   {pin B2}       "message ID bit 6 from head_id"
    _62925_ B1 head_live   {pin B2}       "message ID bit 6 from head_id"
    _62928_ A1 head_live   {pin B2}       "message ID bit 7 from head_id"
    _62928_ B1 head_live   {pin B2}       "message ID bit 7 from head_id"
    _62931_ A1 head_live   {pin B2}       "message ID bit 8 from head_id"
    _62931_ B1 head_live   {pin B2}       "message ID bit 8 from head_id"
    _62934_ A1 head_live   {pin B2}       "message ID bit 9 from head_id"
    _62934_ B1 head_live   {pin B2}       "message ID bit 9 from head_id"
    _62887_ C  head_live   {inverse u_replica_table.head_id[9]} "lap: no carry from a second offer at the wrap"
}
