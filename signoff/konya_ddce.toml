# ----------------------------------------------------------------------
# konya_ddce.toml: sign-off configuration of the Konya-DDCE macro
# ----------------------------------------------------------------------

include = "signoff/konya_ddce.limits.toml"
design  = "design.json"

# The layout is the flow's final database with the scan_en tree ECO.
[files]
synth = "build/flow/results/asap7/konya_ddce/base/1_2_yosys.v"
odb   = "build/se_tree/flow/results/asap7/konya_ddce/base/6_final.odb"
gds   = "build/se_tree/flow/results/asap7/konya_ddce/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/konya_ddce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/konya_ddce_shift.sdc"]

# ----------------------------------------------------------------------
# Memories and inserted test logic
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_const_cdc.ack", "u_const_cdc.active_valid", "u_const_cdc.fetch", "u_const_cdc.offer", "u_const_cdc.status_ack", "u_const_cdc.status_req"]
reason = "handshake levels of the constants and status transfers, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stage1"]
reason = "core reset pin, asynchronous, sampled by a two-flop synchronizer that gives the synchronous core reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1"]
reason = "ring reset pin, asynchronous, sampled by a two-flop synchronizer that gives the synchronous ring reset"

[[crossing]]
scheme = "qualified"
from   = ["u_const_cdc.committed_set"]
reason = "the committed set is held from the offer until its acknowledge, and the core copies it only on the synchronized offer"

[[crossing]]
scheme = "qualified"
from   = ["u_const_cdc.status_hold"]
reason = "the status words are held while status_req is high, and the ring side loads them only on the synchronized request"

# ----------------------------------------------------------------------
# Start of the scan_en tree ECO
# ----------------------------------------------------------------------

# The ECO adds buffers and moves the inputs of the start's scan_en
# buffers onto them, so every start cell keeps its place.
[frozen]
start  = "build/flow/results/asap7/konya_ddce/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the scan_en tree is rebuilt as an ECO on the flow's routed database, whose frozen flow make rebuilds"

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# 'make views' builds them and 'make views-commit' copies them to views/.
[[rebuilt]]
committed = "views/konya_ddce.lef"
built     = "build/views/konya_ddce.lef"

[[rebuilt]]
committed = "views/konya_ddce_slow.lib"
built     = "build/views/konya_ddce_slow.lib"

[[rebuilt]]
committed = "views/konya_ddce_fast.lib"
built     = "build/views/konya_ddce_fast.lib"
