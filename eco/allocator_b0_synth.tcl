# the allocator fix on B0's synthesized netlist, in the form of allocator_b0.tcl,
# for the reference netlist of B1's sign-off (scripts/netlist_pins.py)
set allocator_layout "B0 synthesis"
set allocator_changes {
    _45578_ A2 second_live {pin A1}       "ready: the live head alone stops a take"
    _61705_ A3 second_live {pin A2}       "step: the entry after a live head is never skipped"
    _61709_ A2 second_live {pin A1}       "step: the entry after a live head is never skipped"
    _45579_ A  head_live   {pin B}        "message ID bit 0 from head_id"
    _45580_ A1 head_live   {pin B}        "message ID bit 0 from head_id"
    _45583_ A  head_live   {pin B}        "message ID bit 1 from head_id"
    _45584_ A1 head_live   {pin B}        "message ID bit 1 from head_id"
    _61767_ A1 head_live   {pin B2}       "message ID bit from head_id"
    _61767_ B1 head_live   {pin B2}       "message ID bit from head_id"
    _61768_ A1 head_live   {pin B2}       "message ID bit from head_id"
    _61768_ B1 head_live   {pin B2}       "message ID bit from head_id"
    _61769_ A1 head_live   {pin B2}       "message ID bit from head_id"
    _61769_ B1 head_live   {pin B2}       "message ID bit from head_id"
    _61772_ A1 head_live   {pin B2}       "message ID bit from head_id"
    _61772_ B1 head_live   {pin B2}       "message ID bit from head_id"
    _61773_ A1 head_live   {pin B2}       "message ID bit from head_id"
    _61773_ B1 head_live   {pin B2}       "message ID bit from head_id"
    _61774_ A1 head_live   {pin B2}       "message ID bit from head_id"
    _61774_ B1 head_live   {pin B2}       "message ID bit from head_id"
    _61775_ A1 head_live   {pin B2}       "message ID bit from head_id"
    _61775_ B1 head_live   {pin B2}       "message ID bit from head_id"
    _61776_ A1 head_live   {pin B2}       "message ID bit 9 from head_id"
    _61776_ B1 head_live   {pin B2}       "message ID bit 9 from head_id"
    _61689_ C  head_live   {net _31774_}  "lap: no carry from a second offer at the wrap"
}
