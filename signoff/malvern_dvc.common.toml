# Macros, modes, port budgets and crossings of every malvern_dvc configuration

# In shift the tester drives both clock pins from one source; in func the SDC keeps them apart
related_clocks = [["apb_clk", "core_clk"]]

# About 95,000 cells with scan and the tree: every tool gets four times its usual time
patience = 4

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are added by the flow after synthesis"

# Port budgets in shift, where the limits give none: the functional figures, and 40% of the
# 40 ns shift period for the chain ends
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "epoch_strobe"
modes = ["shift"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan data is idle in func; its pins keep 40% of the core period at each end (func.sdc)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Clock-domain crossings in func
[[crossing]]
scheme = "synchroniser"
from = ["bank_ack", "bank_ready", "u_apb.acknowledge", "u_apb.request_core"]
modes = ["func"]
reason = "the bank hand-over levels and the bridge's request and acknowledge, each into a two-stage dvc_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n", "u_core_reset.second_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "each reset pin reaches only its own reset synchronizer, and each domain's reset only the other side's reset flag (dvc_reset_sync), whose output passes a dvc_sync before any logic; the core-in-reset flag's level also resets the request copy to the core asynchronously, which only holds that copy low"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bridge_addr", "u_apb.bridge_wdata", "u_apb.bridge_write"]
modes = ["func"]
reason = "held by the APB side from the request until the acknowledge falls, and copied by the bridge only while its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_data"]
modes = ["func"]
reason = "held by the bridge while its acknowledge is high, and taken by the APB side only when the synchronized acknowledge is seen"

# In shift, test_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every register's reset from the pins, which it holds inactive while shifting"

# Inputs the completer does not read
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the completer starts on apb_psel and answers in the access phase at the earliest, so apb_penable adds nothing; registers are word-aligned"
