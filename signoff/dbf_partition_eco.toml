include = "signoff/dbf_partition.limits.toml"
design = "eco/designs/dbf_partition.json"

# The patched RTL's netlist, and the database and GDS that the change made from release 1.0
[files]
synth = "build/eco/dbf_partition/1_synth.v"
odb = "build/eco/dbf_partition/7_final.odb"
gds = "build/eco/dbf_partition/final.gds"

# Release 1.0's routed partition is the start
[frozen]
start = "build/dbf_partition/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The two mute flops, new sinks of clk, and the dead gates of the old output and read-back
# cones, as eco/partition.tcl lists them in its reports/eco_removed.txt
except = [
  "u_regs.mute*",
  "_55919_",
  "_55920_",
  "_55922_",
  "_55925_",
  "_55926_",
  "_55927_",
  "_55929_",
  "_61676_",
  "_61677_",
  "_62446_",
  "_62447_",
  "_62451_",
  "_62452_",
  "_62456_",
  "_62457_",
  "_62466_",
  "_62470_",
  "_62474_",
  "_62479_",
  "_62483_",
  "_62487_",
  "_62492_",
  "_62497_",
  "_62538_",
  "_62539_",
  "_62544_",
  "_62545_",
  "_62549_",
  "_62550_",
  "_62555_",
  "_62556_",
  "_62562_",
  "_62566_",
  "_62570_",
  "_62575_",
  "_62579_",
  "_62583_",
  "_62591_",
  "_62595_",
  "_62596_",
  "_62598_",
  "_62600_",
  "_62602_",
  "_62606_",
  "_62607_",
  "_62609_",
  "_62610_",
  "_62612_",
  "_62613_",
  "_62615_",
  "_62616_",
  "_62618_",
  "_62619_",
  "_62622_",
  "_62623_",
  "_62625_",
  "_62626_",
  "_62628_",
  "_62629_",
  "_62631_",
  "_62633_",
  "_62635_",
  "_62637_",
  "_62640_",
  "_62641_",
  "_62643_",
  "_62644_",
  "_62646_",
  "_62647_",
  "_62649_",
  "_62650_",
  "_62652_",
  "_62653_",
  "_62655_",
  "_62656_",
  "_62658_",
  "_62659_",
  "_62661_",
  "_62662_",
  "place10235",
  "place10236",
  "place10237",
  "place10318",
  "wire13332",
]
reason = "the mute flops are new sinks of clk; the listed gates drove only the old inputs of the rewired registers and are removed as dead logic"

# Figures of the change: no start cell moves, and the cells added and the nets rerouted
# are recorded with the run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"

# Port budgets, as derived in the constraints from the floorplan
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["beam_*"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["elem_*"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["tlm_*"]
output_ns = [-0.2, 2.0]

[[timing.port]]
name = ["ring_in_*"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.05, 6.0]

[[timing.port]]
name = ["scan_mode"]
input_ns = [0.05, 2.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 3.2]

# The kit's extra DRC rules are left out, as at a release of over 10,000 cells
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["sdc/dbf_partition.func.sdc", "sdc/dbf_partition.ports.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dbf_partition.shift.sdc", "sdc/dbf_partition.ports.sdc"]

# Release of the partition's reset on either parity of the beam stream
[[extra_bench]]
top = "dbf_partition_phase_tb"
files = ["build/eco/src/tb/dbf_partition_phase_tb.sv"]
plusargs = ["+skew=0", "+skew=1"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement; the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode scan_mode bypasses the reset synchronizers and the tester drives both resets directly"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset enters its own reset_sync (u_core_reset_sync, u_ring_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "delay1_read_enable", "u_ring_node.ring_up"]
reason = "the ring node's four-phase handshake and each side's reset state cross through sync_2ff. core_up is low in reset and high after it, like the delay lines' SRAM enables, so synthesis merges these flops and core_up's crossing starts at the net delay1_read_enable"

[[crossing]]
scheme = "qualified"
from = ["cmd_write", "cmd_address", "cmd_wdata", "u_ring_node.rdata_hold"]
reason = "hold registers stay stable from request to acknowledge, and the other side samples them only after its synchronized request or acknowledge. The ring-side holds go by their output nets, which carry the partition's names"

# With GENERATORS = 1 the corrector's carry-save tree has three rows and one level, so
# these arms of its row loops never run
[[coverage.exclude]]
module = "dbf_corrector"
text = ["for (int l = 0; l < levels; l++) begin"]
reason = "reduced() is only called with levels = 0 at run time, since the tree has one level"

[[coverage.exclude]]
module = "dbf_corrector"
text = ["if (k < reduced(ROWS, l) / 3) begin"]
reason = "three rows always form one full group at the only level, so the condition is always true"

[[coverage.exclude]]
module = "dbf_corrector"
text = ["if (k < reduced(ROWS, l) % 3) begin"]
reason = "three rows leave no remainder row to pass through at the only level, so the condition is always false"
