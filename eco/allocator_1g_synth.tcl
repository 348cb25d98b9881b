# the allocator fix on the grade's synthesized netlist, in the form of
# allocator_b0.tcl, for the reference netlist of grade B1's sign-off (scripts/netlist_pins.py)
set allocator_layout "grade synthesis"
set allocator_changes {
    _44782_ A1 second_live {pin A2}       "ready: the live head alone stops a take"
    _47504_ B  second_live {pin A}        "step: the entry after a live head is never skipped"
    _47506_ A2 second_live {pin A1}       "step: the entry after a live head is never skipped"
    _44775_ A1 head_live   {pin A2}       "message ID bit 0 from head_id"
    _44774_ A  head_live   {qn u_replica_table.head_id[0]} "message ID bit 0 from head_id"
    _44778_ A1 head_live   {pin B2}       "message ID bit 1 from head_id"
    _44778_ B1 head_live   {pin B2}       "message ID bit 1 from head_id"
    _61999_ A1 head_live   {pin B2}       "message ID bit 2 from head_id"
    _61999_ B1 head_live   {pin B2}       "message ID bit 2 from head_id"
    _62001_ A1 head_live   {pin B2}       "message ID bit 3 from head_id"
    _62001_ B1 head_live   {pin B2}       "message ID bit 3 from head_id"
    _62003_ A1 head_live   {pin B2}       "message ID bit 4 from head_id"
    _62003_ B1 head_live   {pin B2}       "message ID bit 4 from head_id"
    _62005_ A1 head_live   {pin B2}       "message ID bit 5 from head_id"
    _62005_ B1 head_live   {pin B2}       "message ID bit 5 from head_id"
    _62007_ A1 head_live   {pin B2}       "message ID bit 6 from head_id"
    _62007_ B1 head_live   {pin B2}       "message ID bit 6 from head_id"
    _62009_ A1 head_live   {pin B2}       "message ID bit 7 from head_id"
    _62009_ B1 head_live   {pin B2}       "message ID bit 7 from head_id"
    _62012_ A1 head_live   {pin B1}       "message ID bit 8 from head_id"
    _62012_ B2 head_live   {pin B1}       "message ID bit 8 from head_id"
    _62015_ A1 head_live   {pin B2}       "message ID bit 9 from head_id"
    _62015_ B1 head_live   {pin B2}       "message ID bit 9 from head_id"
    _61973_ C  head_live   {inverse u_replica_table.head_id[9]} "lap: no carry from a second offer at the wrap"
}
