# pin changes of the allocator fix on the grade's netlist, read by
# respin_1g_b1.tcl and flow/b1_room.tcl, in the form of allocator_b0.tcl
set allocator_layout grade
set allocator_changes {
    remap7295 A  second_live {pin B}      "ready: the live head alone stops a take"
    _45198_ B  second_live {pin A}        "step: the entry after a live head is never skipped"
    _45214_ A1 second_live {pin A2}       "step: the entry after a live head is never skipped"
    _45194_ A1 head_live   {pin B2}       "message ID bit 0 from head_id"
    _45194_ B1 head_live   {pin B2}       "message ID bit 0 from head_id"
    _45193_ A1 head_live   {pin B2}       "message ID bit 1 from head_id"
    _45193_ B1 head_live   {pin B2}       "message ID bit 1 from head_id"
    _62673_ A1 head_live   {pin B2}       "message ID bit 2 from head_id"
    _62673_ B1 head_live   {pin B2}       "message ID bit 2 from head_id"
    _62674_ A1 head_live   {pin B2}       "message ID bit 3 from head_id"
    _62674_ B1 head_live   {pin B2}       "message ID bit 3 from head_id"
    _62675_ A1 head_live   {pin B2}       "message ID bit 4 from head_id"
    _62675_ B1 head_live   {pin B2}       "message ID bit 4 from head_id"
    _62676_ A1 head_live   {pin B2}       "message ID bit 5 from head_id"
    _62676_ B1 head_live   {pin B2}       "message ID bit 5 from head_id"
    _62677_ A1 head_live   {pin B2}       "message ID bit 6 from head_id"
    _62677_ B1 head_live   {pin B2}       "message ID bit 6 from head_id"
    _62679_ A1 head_live   {pin A2}       "message ID bit 7 from head_id"
    _62679_ B2 head_live   {pin A2}       "message ID bit 7 from head_id"
    _62682_ A1 head_live   {pin B2}       "message ID bit 8 from head_id"
    _62682_ B1 head_live   {pin B2}       "message ID bit 8 from head_id"
    _62683_ A1 head_live   {pin B2}       "message ID bit 9 from head_id"
    _62683_ B1 head_live   {pin B2}       "message ID bit 9 from head_id"
    _62643_ C  head_live   {inverse u_replica_table.head_id[9]} "lap: no carry from a second offer at the wrap"
}
