include = ["signoff/padma_hdb.limits.toml"]
design = "designs/padma_hdb.json"

[files]
synth = "build/padma_hdb/synth/netlist.v"
def = "build/padma_hdb/final/padma_hdb.def"
gds = "build/padma_hdb/final/padma_hdb.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/padma_hdb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/padma_hdb_shift.sdc"]

# PORT BUDGETS
# Scan pins in functional operation, and every pin in shift, where the tester takes 10 ns of the
# 40 ns cycle on each side.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# MACROS
[[macro]]
name = "hdb_partition"
lef = "build/hdb_partition/views/hdb_partition.lef"
gds = "build/hdb_partition/final/hdb_partition.gds"
[macro.lib]
slow = "build/hdb_partition/views/hdb_partition_slow.lib"
typical = "build/hdb_partition/views/hdb_partition_typ.lib"
fast = "build/hdb_partition/views/hdb_partition_fast.lib"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = [
  "u_apb_bridge.request_toggle_q",
  "u_apb_bridge.ack_toggle_q",
  "u_apb_bridge.pclk_active_q",
  "u_apb_bridge.core_ready_q",
]
reason = "APB request and acknowledge toggles and the ready flags, two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write_q", "u_apb_bridge.held_addr_q", "u_apb_bridge.held_wdata_q"]
reason = "APB request held on pclk, taken on core_clk after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_rdata_q", "u_apb_bridge.response_error_q"]
reason = "APB response held on core_clk, taken on pclk after the synchronized acknowledge toggle"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rx0_n", "rst_rx1_n", "rst_rx2_n", "rst_rx3_n"]
to = ["u_part*.rst_core_n", "u_part*.rst_rx_n"]
modes = ["func"]
reason = "each partition releases its resets through its own synchronizers, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_q"]
to = ["u_apb_bridge.u_apb_reset_sync.stage1_q", "u_apb_bridge.u_apb_reset_sync.stage2_q"]
modes = ["func"]
reason = "the synchronized core reset also clears the APB side, through its pclk reset synchronizer"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain steps from one clock tree to another, inserted with the chains"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the only writable register field is CONTROL.clear, bit 0 of the write data; bits 31 to 1 are ignored (Padma-HDB interface, APB registers)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[power]
workload = "test=workload"
