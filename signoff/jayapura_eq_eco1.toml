# Jayapura-EQ ECO E1 sign-off configuration
include = "signoff/jayapura_eq_eco1.limits.toml"
design = "build/eco1/design.json"

[vars]
variant = "final4_eco1"

[files]
synth = "build/flow/results/asap7/jayapura_eq/eco1_ref/1_2_yosys.v"
odb = "build/flow/results/asap7/jayapura_eq/$variant/6_final.odb"
gds = "build/flow/results/asap7/jayapura_eq/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop after the floorplan and stitches the chains after global placement; the ECO adds its flip-flops as scan flip-flops on chains of their own clock group"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds scan data for half a shift cycle where a chain passes from one clock group (a clock gate, the ungated registers or the other clock) into the next"

# Bridge request into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["ring_node.bridge_req*"]
reason = "four-phase request of the bridge, through jeq_sync in the core side of the bridge"

# Bridge acknowledge into the ring domain
[[crossing]]
scheme = "synchroniser"
from = ["bridge_core.bridge_ack*"]
reason = "four-phase acknowledge of the bridge, through jeq_sync in the ring node"

# Core reset state into the ring domain
[[crossing]]
scheme = "synchroniser"
from = ["core_reset_sync.second_stage*"]
modes = ["func"]
reason = "the ring node refuses core accesses while it sees the core in reset, through jeq_sync"

# Reset ports into their own reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and passes two flip-flops of its own domain before it acts"

# Bridge words held while the handshake samples them
[[crossing]]
scheme = "qualified"
from = ["ring_node.bridge_write*", "ring_node.bridge_target*", "ring_node.bridge_index*", "ring_node.bridge_address*", "ring_node.bridge_wdata*"]
reason = "the ring side holds command, address and write data while the request is high, and the core captures them after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["bridge_core.bridge_status*", "bridge_core.bridge_rdata*"]
reason = "the core side holds status and read data while the acknowledge is high, and the ring node captures them after its synchronized acknowledge"

# The ECO starts from the released final4 layout and keeps its outline, pins and clock tree.
# Only the new flip-flops join the tree, each on a leaf of the ungated register tree, and the ECO's
# clock step (flow/eco1_clock.tcl) swaps two clock buffers to SLVT cells of the same size in place.
[frozen]
start = "build/flow/results/asap7/jayapura_eq/final4/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["core_regs.events*", "clkbuf_5_30_0_clk_regs", "clkbuf_0_estimator.lane[1].mac.gate.gated_clk"]
reason = "the five EVENTS flip-flops are new sinks on existing leaves of the ungated register tree; the two buffers keep their place, size and sinks and change threshold voltage, since the ECO's routes beside the kept clock wires took the latest register from 347.6 to 350.0 ps and the swap brings it to 346.4 ps (runs/eco1, section Clock step)"


# Size of the change, from the trial run of the two-round ECO (runs/eco1): 138 cells added, 1
# released cell resized to another threshold voltage (and moved by legalization, which the stage now
# prevents), 37,605 nets rerouted, nearly all by round one's route of every net but the clock nets.
# The bounds leave 10% for a different repair; no released cell may move.
[[goal]]
figure = "cells_added"
max = 152

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 41400

# Hand-off views, rebuilt by make eco1-handoff from the ECO layout
[[rebuilt]]
committed = "views/eco1/jayapura_eq.lef"
built = "build/handoff_eco1/jayapura_eq.lef"

[[rebuilt]]
committed = "views/eco1/jayapura_eq_*.lib"
built = "build/handoff_eco1/jayapura_eq_*.lib"
