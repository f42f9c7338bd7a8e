include = "signoff/dbf_partition.limits.toml"
design = "v21/designs/dbf_partition.json"

# The 150 MHz speed grade's clock, within the specification's longest period
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "period_ns"
max = 6.666

[[goal]]
figure = "bench_element_msps"
min = 75.0

# Release 2.1's netlist, routed database and GDS
[files]
synth = "build/v21/dbf_partition/1_synth.v"
odb = "build/v21/dbf_partition/7_final.odb"
gds = "build/v21/dbf_partition/final.gds"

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
output_ns = [-0.2, 2.6]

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
output_ns = [-0.1, 3.2]

# The kit's extra DRC rules are left out, as at a release of over 10,000 cells
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["v21/sdc/dbf_partition.func.sdc", "v21/sdc/dbf_partition.ports.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dbf_partition.shift.sdc", "v21/sdc/dbf_partition.ports.sdc"]

# Release of the partition's reset on either parity of the beam stream
[[extra_bench]]
top = "dbf_partition_phase_tb"
files = ["build/v21/src/tb/dbf_partition_phase_tb.sv"]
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
