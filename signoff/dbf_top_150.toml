include = "signoff/dbf_top.limits.toml"
# The top's decks cover about 11 mm2, so every tool gets three times its usual time
patience = 3
design = "v21/designs/dbf_top.json"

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
synth = "build/v21/dbf_top/1_synth.v"
odb = "build/v21/dbf_top/7_final.odb"
gds = "build/v21/dbf_top/final.gds"

# Power of the whole design at the workload: release 2.0's 197.19 mW (run t28) scaled to
# 150 MHz, plus 5%
[[goal]]
figure = "power_mw"
max = 226.7

# Drivers, loads and the scan budgets, which the specification leaves to the design
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# The functional budgets stand in shift mode too
[[timing.port]]
name = ["beam_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["elem_*"]
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.5]

# The kit's extra DRC rules are left out, as at a release of over 10,000 cells
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["v21/sdc/dbf_top.func.sdc", "v21/sdc/dbf_top.ports.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dbf_top.shift.sdc", "v21/sdc/dbf_top.ports.sdc"]

# The partition's views and its own verdict come from the speed grade's partition
[[macro]]
name = "dbf_partition"
lef = "build/v21/dbf_partition/dbf_partition.lef"
gds = "build/v21/dbf_partition/final.gds"
lib = { slow = "build/v21/dbf_partition/dbf_partition_slow.lib", typical = "build/v21/dbf_partition/dbf_partition_typ.lib", fast = "build/v21/dbf_partition/dbf_partition_fast.lib" }
report = "build/v21/signoff/dbf_partition/report.json"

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

# The partitions' reset pins need no entry: their timing views carry no check on them (the
# top's share of the reset bound ends at the pins), so no crossing ends there at this level.
# Each partition synchronizes both raw resets in its own reset_sync, which its own crossing
# check covers.

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset enters the top's own reset_sync (u_core_reset, u_ring_reset) and each partition's, which synchronizes it inside"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_up", "u_ring_node.ring_up"]
reason = "node 0's four-phase handshake and each side's reset state cross through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["cmd_write", "cmd_address", "cmd_wdata", "u_ring_node.rdata_hold"]
reason = "hold registers stay stable from request to acknowledge, and the other side samples them only after its synchronized request or acknowledge. The ring-side holds go by their output nets, which carry the top's names"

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
