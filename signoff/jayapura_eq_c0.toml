# Jayapura-EQ stepping C0 sign-off configuration
include = "signoff/jayapura_eq_c0.limits.toml"
design = "design.json"

# the flow variant whose layout is judged: signoff run ... -D variant=NAME
# c0 is the flow's default variant, the layout that make signoff builds and judges.
[vars]
variant = "c0"

[files]
synth = "build/flow/results/asap7/jayapura_eq/$variant/1_2_yosys.v"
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
reason = "the flow swaps every flip-flop for a scan flip-flop after the floorplan and stitches the chains after global placement"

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


# C0 is a new base on every layer, which drops into B1's place: the same ports, pins, pin order and
# outline as B0's final database (release 1.2), which make b0-start builds from its commit.
[frozen]
start = "build/b0/src/build/flow/results/asap7/jayapura_eq/b0/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Standard-cell power on the traffic window at least 10% below B1's on the same window, corner and
# period: B1 measured 37.400 mW there (93.306 mW less 55.906 mW of macros, runs/power-b1), so at most
# 0.9 x 37.400 mW.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 33.660

# Hand-off views and the spare list, rebuilt by make handoff from the judged layout
[[rebuilt]]
committed = "views/c0/jayapura_eq.lef"
built = "build/handoff/jayapura_eq.lef"

[[rebuilt]]
committed = "views/c0/jayapura_eq_*.lib"
built = "build/handoff/jayapura_eq_*.lib"

[[rebuilt]]
committed = "views/c0/spare_cells.csv"
built = "build/handoff/spare_cells.csv"
