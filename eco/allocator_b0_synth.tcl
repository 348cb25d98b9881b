# the allocator fix on B0's synthesized netlist, in the form of allocator_b0.tcl,
# for the reference netlist of B1's sign-off (scripts/netlist_pins.py)
set allocator_layout "B0 synthesis"
set allocator_changes {
    _45609_ A1 second_live {pin A2}       "ready: the live head alone stops a take"
    _61950_ A1 second_live {pin A3}       "step: the entry after a live head is never skipped"
    _61954_ A2 second_live {pin A1}       "step: the entry after a live head is never skipped"
    _45610_ A1 head_live   {pin B2}       "message ID bit 0 from head_id"
    _45610_ B1 head_live   {pin B2}       "message ID bit 0 from head_id"
    _45613_ A1 head_live   {pin B2}       "message ID bit 1 from head_id"
    _45613_ B1 head_live   {pin B2}       "message ID bit 1 from head_id"
    _62011_ A1 head_live   {pin B2}       "message ID bit 2 from head_id"
    _62011_ B1 head_live   {pin B2}       "message ID bit 2 from head_id"
    _62012_ A1 head_live   {pin B2}       "message ID bit 3 from head_id"
    _62012_ B1 head_live   {pin B2}       "message ID bit 3 from head_id"
    _62015_ A1 head_live   {pin B2}       "message ID bit 4 from head_id"
    _62015_ B1 head_live   {pin B2}       "message ID bit 4 from head_id"
    _62018_ A1 head_live   {pin B2}       "message ID bit 5 from head_id"
    _62018_ B1 head_live   {pin B2}       "message ID bit 5 from head_id"
    _62019_ A1 head_live   {pin B2}       "message ID bit 6 from head_id"
    _62019_ B1 head_live   {pin B2}       "message ID bit 6 from head_id"
    _62020_ A1 head_live   {pin B2}       "message ID bit 7 from head_id"
    _62020_ B1 head_live   {pin B2}       "message ID bit 7 from head_id"
    _62021_ A1 head_live   {pin B2}       "message ID bit 8 from head_id"
    _62021_ B1 head_live   {pin B2}       "message ID bit 8 from head_id"
    _62023_ A1 head_live   {pin B2}       "message ID bit 9 from head_id"
    _62023_ B1 head_live   {pin B2}       "message ID bit 9 from head_id"
    _61935_ C  head_live   {inverse u_replica_table.head_id[9]} "lap: no carry from a second offer at the wrap"
}
