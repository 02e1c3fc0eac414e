# ============================================================================
# dtlb_reqresp.toml  Sign-off configuration of the request/response partition
# ============================================================================

include = "signoff/dtlb_reqresp.limits.toml"
design  = "designs/dtlb_reqresp.json"

# The constraint audit of reqresp's final database took about 50 minutes
# alone (run R6). In run R7, on a loaded machine, it had not finished when
# the time-out of three times the default (60 minutes) ran out, so every
# tool's time-out is now six times the default.
patience = 6

[files]
synth = "build/flow/dtlb_reqresp/results/asap7/dtlb_reqresp/base/1_2_yosys.v"
odb   = "build/flow/dtlb_reqresp/results/asap7/dtlb_reqresp/eco/6_final.odb"
gds   = "build/flow/dtlb_reqresp/results/asap7/dtlb_reqresp/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dtlb_reqresp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtlb_reqresp_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets: the top's for req_ and resp_, the splits of doc/spec.rst
# sections 10.2 (func) and 10.3 (shift) for the rest
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["scan_en", "scan_in*"]
modes     = ["shift"]
input_ns  = [0.030, 4.500]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.500]
load_ff   = 10.0

# The request inputs' maximum and minimum take in the top's port buffer and
# wire and the H-tree's derate, as flat timing measured them, and hold is
# padded here at the request entries (doc/spec.rst section 10.2)
[[timing.port]]
name      = ["req_*"]
modes     = ["func"]
input_ns  = [-0.010, 0.650]
output_ns = [0.0, 0.587]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["req_*"]
modes     = ["shift"]
input_ns  = [-0.010, 4.500]
output_ns = [0.0, 4.500]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["resp_*"]
modes     = ["func"]
output_ns = [0.0, 0.373]
load_ff   = 5.0

[[timing.port]]
name      = ["result_*"]
modes     = ["func"]
input_ns  = [0.030, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["lookup_*"]
modes     = ["func"]
output_ns = [0.0, 0.835]
load_ff   = 10.0

[[timing.port]]
name      = ["miss_credit", "reserve_valid", "reserve_op*", "reserve_bank*", "core_rst_n", "scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.030, 0.500]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# The refill bus flops reach these pins 29.9 ps after the mean clock at FF
[[timing.port]]
name      = ["refill_*"]
modes     = ["func"]
input_ns  = [0.020, 0.500]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["miss_valid", "miss_vpn*", "miss_asid*", "miss_vmid*", "reserve_ack", "reserve_dropped", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.500]
load_ff   = 10.0

[[timing.port]]
name      = ["resp_*"]
modes     = ["shift"]
output_ns = [0.0, 4.500]
load_ff   = 5.0

# The results' minimum credits less of the route than in func, because the
# nearest bank's arrive 22 ps after the mean clock at FF
[[timing.port]]
name      = ["result_*"]
modes     = ["shift"]
input_ns  = [0.010, 5.234]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["lookup_*"]
modes     = ["shift"]
output_ns = [0.0, 5.234]
load_ff   = 10.0

[[timing.port]]
name      = ["miss_credit", "reserve_valid", "reserve_op*", "reserve_bank*", "core_rst_n"]
modes     = ["shift"]
input_ns  = [0.030, 5.234]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["refill_*"]
modes     = ["shift"]
input_ns  = [0.020, 5.234]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["miss_valid", "miss_vpn*", "miss_asid*", "miss_vmid*", "reserve_ack", "reserve_dropped"]
modes     = ["shift"]
output_ns = [0.0, 5.234]
load_ff   = 10.0

[[timing.port]]
name      = ["core_clk"]
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_L"
