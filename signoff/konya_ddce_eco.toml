# ----------------------------------------------------------------------
# konya_ddce_eco.toml: sign-off of the release 1.2 functional ECO
# ----------------------------------------------------------------------

include = "signoff/konya_ddce.limits.toml"
name    = "konya_ddce_eco"
design  = "eco/design.json"

# The layout is the functional ECO's final database with the scan_en tree
# ECO.
[files]
synth = "build/eco/flow/results/asap7/konya_ddce/base/1_2_yosys.v"
odb   = "build/eco/se_tree/flow/results/asap7/konya_ddce/base/6_final.odb"
gds   = "build/eco/se_tree/flow/results/asap7/konya_ddce/base/6_final.gds"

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
# Start of the ECO
# ----------------------------------------------------------------------

# The four start cells that the change removes (make eco-change, whose
# rule fails when this list and the change file differ): three gates of
# release 1.1's bank choice that nothing reads any more, and the AOI21 that
# became an AOI22 with the new accept term.
[frozen]
start  = "build/flow/results/asap7/konya_ddce/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_sequencer._0596_", "u_sequencer._0597_", "u_sequencer._0873_", "u_sequencer._0884_"]
reason = "release 1.2 changes the sequencer's bank choice as a gate-level ECO on release 1.1's routed database, and the scan_en tree ECO follows it; the cells under except are removed by the functional change"

[[goal]]
figure = "cells_moved"
max    = 0

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# 'make eco-views' builds them and 'make eco-views-commit' copies them to views/eco/.
[[rebuilt]]
committed = "views/eco/konya_ddce.lef"
built     = "build/eco/views/konya_ddce.lef"

[[rebuilt]]
committed = "views/eco/konya_ddce_slow.lib"
built     = "build/eco/views/konya_ddce_slow.lib"

[[rebuilt]]
committed = "views/eco/konya_ddce_fast.lib"
built     = "build/eco/views/konya_ddce_fast.lib"
