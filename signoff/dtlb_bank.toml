# ============================================================================
# dtlb_bank.toml  Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/dtlb_bank.limits.toml"
design  = "designs/dtlb_bank.json"

[files]
synth = "build/flow/dtlb_bank/results/asap7/dtlb_bank/base/1_2_yosys.v"
odb   = "build/flow/dtlb_bank/results/asap7/dtlb_bank/base/6_final.odb"
gds   = "build/flow/dtlb_bank/results/asap7/dtlb_bank/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dtlb_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtlb_bank_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_32x46"
model = ["tb/fakeram_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets, from the splits in doc/spec.rst sections 10.2 (func) and
# 10.3 (shift)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["scan_en", "scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 4.500]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.500]
load_ff   = 10.0

[[timing.port]]
name      = ["lookup_*", "maint_*", "core_rst_n", "scan_en"]
modes     = ["func"]
input_ns  = [0.030, 0.600]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# The top's chain registers lie anywhere in its own logic, up to about
# 220 um from the far bank (doc/spec.rst section 10.2)
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["result_*", "entry_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.885]
load_ff   = 10.0

[[timing.port]]
name      = ["lookup_*", "maint_*", "core_rst_n"]
modes     = ["shift"]
input_ns  = [0.030, 5.234]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["result_*", "entry_*"]
modes     = ["shift"]
output_ns = [0.0, 5.234]
load_ff   = 10.0

[[timing.port]]
name      = ["core_clk"]
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_L"
