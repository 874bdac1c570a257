# ----------------------------------------------------------------------
# floorplan_broken_chain.tcl: one scan link cut open
# ----------------------------------------------------------------------

[[$block findInst {u_capture_0/port_data\[14\]$_DFF_P_}] findITerm SI] disconnect
