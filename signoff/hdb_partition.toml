include = ["signoff/hdb_partition.limits.toml"]
design = "designs/hdb_partition.json"

[files]
synth = "build/hdb_partition/synth/netlist.v"
def = "build/hdb_partition/final/hdb_partition.def"
gds = "build/hdb_partition/final/hdb_partition.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hdb_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdb_partition_shift.sdc"]

# PORT BUDGETS
# The partition's share of each link cycle, derived in the timing constraints notes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [3.1, 3.5]
against = "pin"

[[timing.port]]
name = "lkp_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.8]

# The release number's budget is the top's use of it in top run 24 with 0.45 ns in hand (timing
# constraints notes); it comes before ts_*, since the first entry that matches binds.
[[timing.port]]
name = "ts_release_number*"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "ts_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 3.8]

# The register port's inputs have the budget of the release number, from the top's use of them in top
# run 31 (timing constraints notes); they come before reg_*, which gives the read data's output budget.
[[timing.port]]
name = "reg_addr*"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "reg_clear"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "reg_*"
output_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.8]

[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 12.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The engines' candidate stores, simulated where the top's bench tests the partition
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.write_gray_q", "u_elastic_buffer.read_gray_q"]
reason = "elastic buffer pointers, Gray coded, two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx.drop_gray_q"]
reason = "count of words dropped on a full buffer, Gray coded, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_reset.stage2_q"]
reason = "the rx domain's reset state, sampled on core_clk to flush the read side"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.entry_q"]
reason = "elastic buffer words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "static"
from = ["partition_index"]
reason = "tied at the top"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain steps from one clock tree to another, inserted with the chains"

[[allow]]
what = "unread_input"
names = ["lane_data[26]", "lane_data[27]", "lane_data[28]", "lane_data[29]", "lane_data[30]", "lane_data[31]"]
reason = "the time over threshold of a hit word, which the lane receiver drops because no lookup uses it"

# REGISTERS
[[retimed]]
registers = ["u_insert.*"]
reason = "synthesis shares and re-encodes the insert queue's age and entry registers (186 next states differ and 10 registers have no partner in partition run 14); the routed netlist is proved equal to the RTL by the equivalence check"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

# BENCHES
# The lookup links run inside the top, where the top's bench may not look, so a bench of the partition alone
# checks every lookup result at its own ports.
[[extra_bench]]
top = "hdb_partition_tb"
files = ["tb/hdb_partition_tb.sv"]
plusargs = ["+partition=0 +seed=1", "+partition=1 +seed=2", "+partition=2 +seed=3", "+partition=3 +seed=4"]

[power]
workload = "test=workload"
