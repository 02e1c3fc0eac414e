# ============================================================================
# dtlb_top.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/dtlb_top.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/dtlb_top/results/asap7/dtlb_top/base/1_2_yosys.v"
odb   = "build/flow/dtlb_top/results/asap7/dtlb_top/eco/6_final.odb"
gds   = "build/flow/dtlb_top/results/asap7/dtlb_top/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dtlb_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtlb_top_shift.sdc"]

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
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans"]
reason = "a transfer is active when htrans[1] is set; SEQ is served like NONSEQ and BUSY like IDLE, so htrans[0] is not read"

[[allow]]
what   = "unread_input"
names  = ["req_va"]
reason = "only VA[47:12] is translated; the page offset VA[11:0] of each port ends at the port"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "fabric_rst_n"]
reason = "reset pins are asynchronous and pass two flops of their own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_bridge.request", "u_cdc_bridge.acknowledge"]
reason = "four-phase handshake: request and acknowledge each pass two flops of the receiving clock"

[[crossing]]
scheme = "reset"
from   = ["core_reset_n"]
reason = "the fabric half sees the core domain's reset state through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_bridge.held_tag", "u_cdc_bridge.held_opcode", "u_cdc_bridge.held_argument",
          "u_cdc_bridge.held_vpn", "u_cdc_bridge.held_asid", "u_cdc_bridge.held_vmid",
          "u_cdc_bridge.held_bank", "u_cdc_bridge.held_index"]
reason = "command fields held in fabric_clk flops that the fabric reset does not clear, from the request's rise until the core half has loaded them; the core half loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_bridge.acknowledge_tag", "u_maintenance.response_vpn", "u_maintenance.response_vmid",
          "u_maintenance.response_asid", "u_maintenance.response_tag_valid", "u_maintenance.response_size",
          "u_maintenance.response_ppn", "u_maintenance.response_attr", "u_maintenance.response_global",
          "u_maintenance.response_parity", "u_maintenance.response_log_bank", "u_maintenance.response_log_count",
          "u_maintenance.response_log_index", "u_maintenance.response_log_seen"]
reason = "response fields held in core_clk flops until the request falls; the fabric half loads them on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------------
# Views written by make bank-views and make reqresp-views, one corner per
# session, from each partition's own build.
[[macro]]
name = "dtlb_bank"
lef  = "build/flow/dtlb_bank/results/asap7/dtlb_bank/base/dtlb_bank.lef"
gds  = "build/flow/dtlb_bank/results/asap7/dtlb_bank/base/6_final.gds"
lib  = { slow = "build/flow/dtlb_bank/results/asap7/dtlb_bank/base/dtlb_bank_slow.lib", typical = "build/flow/dtlb_bank/results/asap7/dtlb_bank/base/dtlb_bank_typ.lib", fast = "build/flow/dtlb_bank/results/asap7/dtlb_bank/base/dtlb_bank_fast.lib" }

[[macro]]
name = "dtlb_reqresp"
lef  = "build/flow/dtlb_reqresp/results/asap7/dtlb_reqresp/base/dtlb_reqresp.lef"
gds  = "build/flow/dtlb_reqresp/results/asap7/dtlb_reqresp/eco/6_final.gds"
lib  = { slow = "build/flow/dtlb_reqresp/results/asap7/dtlb_reqresp/base/dtlb_reqresp_slow.lib", typical = "build/flow/dtlb_reqresp/results/asap7/dtlb_reqresp/base/dtlb_reqresp_typ.lib", fast = "build/flow/dtlb_reqresp/results/asap7/dtlb_reqresp/base/dtlb_reqresp_fast.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Feed points of the bump array, where the M9 straps of each net run under
# its 16 um pads. Generated by flow/dtlb_top/bumps.tcl (power_sources.toml
# in the top's results) and pasted here after each new floorplan.
[power]
sources.VDD = [
    ["M9", 15.080, 10.000], ["M9", 15.080, 14.000], ["M9", 7.080, 10.000], ["M9", 7.080, 14.000],
    ["M9", 15.080, 58.000], ["M9", 15.080, 62.000], ["M9", 15.080, 66.000], ["M9", 15.080, 70.000],
    ["M9", 7.080, 58.000], ["M9", 7.080, 62.000], ["M9", 7.080, 66.000], ["M9", 7.080, 70.000],
    ["M9", 15.080, 114.000], ["M9", 15.080, 118.000], ["M9", 15.080, 122.000], ["M9", 15.080, 126.000],
    ["M9", 7.080, 114.000], ["M9", 7.080, 118.000], ["M9", 7.080, 122.000], ["M9", 7.080, 126.000],
    ["M9", 15.080, 170.000], ["M9", 15.080, 174.000], ["M9", 15.080, 178.000], ["M9", 15.080, 182.000],
    ["M9", 7.080, 170.000], ["M9", 7.080, 174.000], ["M9", 7.080, 178.000], ["M9", 7.080, 182.000],
    ["M9", 39.080, 30.000], ["M9", 39.080, 34.000], ["M9", 39.080, 38.000], ["M9", 39.080, 42.000],
    ["M9", 31.080, 30.000], ["M9", 31.080, 34.000], ["M9", 31.080, 38.000], ["M9", 31.080, 42.000],
    ["M9", 39.080, 86.000], ["M9", 39.080, 90.000], ["M9", 39.080, 94.000], ["M9", 39.080, 98.000],
    ["M9", 31.080, 86.000], ["M9", 31.080, 90.000], ["M9", 31.080, 94.000], ["M9", 31.080, 98.000],
    ["M9", 39.080, 142.000], ["M9", 39.080, 146.000], ["M9", 39.080, 150.000], ["M9", 39.080, 154.000],
    ["M9", 31.080, 142.000], ["M9", 31.080, 146.000], ["M9", 31.080, 150.000], ["M9", 31.080, 154.000],
    ["M9", 39.080, 198.000], ["M9", 39.080, 202.000], ["M9", 39.080, 206.000], ["M9", 39.080, 210.000],
    ["M9", 31.080, 198.000], ["M9", 31.080, 202.000], ["M9", 31.080, 206.000], ["M9", 31.080, 210.000],
    ["M9", 71.080, 10.000], ["M9", 71.080, 14.000], ["M9", 63.080, 10.000], ["M9", 63.080, 14.000],
    ["M9", 71.080, 58.000], ["M9", 71.080, 62.000], ["M9", 71.080, 66.000], ["M9", 71.080, 70.000],
    ["M9", 63.080, 58.000], ["M9", 63.080, 62.000], ["M9", 63.080, 66.000], ["M9", 63.080, 70.000],
    ["M9", 71.080, 114.000], ["M9", 71.080, 118.000], ["M9", 71.080, 122.000], ["M9", 71.080, 126.000],
    ["M9", 63.080, 114.000], ["M9", 63.080, 118.000], ["M9", 63.080, 122.000], ["M9", 63.080, 126.000],
    ["M9", 71.080, 170.000], ["M9", 71.080, 174.000], ["M9", 71.080, 178.000], ["M9", 71.080, 182.000],
    ["M9", 63.080, 170.000], ["M9", 63.080, 174.000], ["M9", 63.080, 178.000], ["M9", 63.080, 182.000],
    ["M9", 95.080, 30.000], ["M9", 95.080, 34.000], ["M9", 95.080, 38.000], ["M9", 95.080, 42.000],
    ["M9", 87.080, 30.000], ["M9", 87.080, 34.000], ["M9", 87.080, 38.000], ["M9", 87.080, 42.000],
    ["M9", 95.080, 86.000], ["M9", 95.080, 90.000], ["M9", 95.080, 94.000], ["M9", 95.080, 98.000],
    ["M9", 87.080, 86.000], ["M9", 87.080, 90.000], ["M9", 87.080, 94.000], ["M9", 87.080, 98.000],
    ["M9", 95.080, 142.000], ["M9", 95.080, 146.000], ["M9", 95.080, 150.000], ["M9", 95.080, 154.000],
    ["M9", 87.080, 142.000], ["M9", 87.080, 146.000], ["M9", 87.080, 150.000], ["M9", 87.080, 154.000],
    ["M9", 95.080, 198.000], ["M9", 95.080, 202.000], ["M9", 95.080, 206.000], ["M9", 95.080, 210.000],
    ["M9", 87.080, 198.000], ["M9", 87.080, 202.000], ["M9", 87.080, 206.000], ["M9", 87.080, 210.000],
    ["M9", 127.080, 10.000], ["M9", 127.080, 14.000], ["M9", 119.080, 10.000], ["M9", 119.080, 14.000],
    ["M9", 127.080, 58.000], ["M9", 127.080, 62.000], ["M9", 127.080, 66.000], ["M9", 127.080, 70.000],
    ["M9", 119.080, 58.000], ["M9", 119.080, 62.000], ["M9", 119.080, 66.000], ["M9", 119.080, 70.000],
    ["M9", 151.080, 30.000], ["M9", 151.080, 34.000], ["M9", 151.080, 38.000], ["M9", 151.080, 42.000],
    ["M9", 143.080, 30.000], ["M9", 143.080, 34.000], ["M9", 143.080, 38.000], ["M9", 143.080, 42.000],
    ["M9", 151.080, 86.000], ["M9", 151.080, 90.000], ["M9", 151.080, 94.000], ["M9", 151.080, 98.000],
    ["M9", 143.080, 86.000], ["M9", 143.080, 90.000], ["M9", 143.080, 94.000], ["M9", 143.080, 98.000],
    ["M9", 183.080, 10.000], ["M9", 183.080, 14.000], ["M9", 175.080, 10.000], ["M9", 175.080, 14.000],
    ["M9", 183.080, 58.000], ["M9", 183.080, 62.000], ["M9", 183.080, 66.000], ["M9", 183.080, 70.000],
    ["M9", 175.080, 58.000], ["M9", 175.080, 62.000], ["M9", 175.080, 66.000], ["M9", 175.080, 70.000],
    ["M9", 207.080, 30.000], ["M9", 207.080, 34.000], ["M9", 207.080, 38.000], ["M9", 207.080, 42.000],
    ["M9", 199.080, 30.000], ["M9", 199.080, 34.000], ["M9", 199.080, 38.000], ["M9", 199.080, 42.000],
    ["M9", 207.080, 86.000], ["M9", 207.080, 90.000], ["M9", 207.080, 94.000], ["M9", 207.080, 98.000],
    ["M9", 199.080, 86.000], ["M9", 199.080, 90.000], ["M9", 199.080, 94.000], ["M9", 199.080, 98.000]
]
sources.VSS = [
    ["M9", 11.080, 30.000], ["M9", 11.080, 34.000], ["M9", 11.080, 38.000], ["M9", 11.080, 42.000],
    ["M9", 3.080, 30.000], ["M9", 3.080, 34.000], ["M9", 3.080, 38.000], ["M9", 3.080, 42.000],
    ["M9", 11.080, 86.000], ["M9", 11.080, 90.000], ["M9", 11.080, 94.000], ["M9", 11.080, 98.000],
    ["M9", 3.080, 86.000], ["M9", 3.080, 90.000], ["M9", 3.080, 94.000], ["M9", 3.080, 98.000],
    ["M9", 11.080, 142.000], ["M9", 11.080, 146.000], ["M9", 11.080, 150.000], ["M9", 11.080, 154.000],
    ["M9", 3.080, 142.000], ["M9", 3.080, 146.000], ["M9", 3.080, 150.000], ["M9", 3.080, 154.000],
    ["M9", 11.080, 198.000], ["M9", 11.080, 202.000], ["M9", 11.080, 206.000], ["M9", 11.080, 210.000],
    ["M9", 3.080, 198.000], ["M9", 3.080, 202.000], ["M9", 3.080, 206.000], ["M9", 3.080, 210.000],
    ["M9", 43.080, 6.000], ["M9", 43.080, 10.000], ["M9", 43.080, 14.000], ["M9", 35.080, 6.000],
    ["M9", 35.080, 10.000], ["M9", 35.080, 14.000], ["M9", 43.080, 58.000], ["M9", 43.080, 62.000],
    ["M9", 43.080, 66.000], ["M9", 43.080, 70.000], ["M9", 35.080, 58.000], ["M9", 35.080, 62.000],
    ["M9", 35.080, 66.000], ["M9", 35.080, 70.000], ["M9", 43.080, 114.000], ["M9", 43.080, 118.000],
    ["M9", 43.080, 122.000], ["M9", 43.080, 126.000], ["M9", 35.080, 114.000], ["M9", 35.080, 118.000],
    ["M9", 35.080, 122.000], ["M9", 35.080, 126.000], ["M9", 43.080, 170.000], ["M9", 43.080, 174.000],
    ["M9", 43.080, 178.000], ["M9", 43.080, 182.000], ["M9", 35.080, 170.000], ["M9", 35.080, 174.000],
    ["M9", 35.080, 178.000], ["M9", 35.080, 182.000], ["M9", 67.080, 30.000], ["M9", 67.080, 34.000],
    ["M9", 67.080, 38.000], ["M9", 67.080, 42.000], ["M9", 59.080, 30.000], ["M9", 59.080, 34.000],
    ["M9", 59.080, 38.000], ["M9", 59.080, 42.000], ["M9", 67.080, 86.000], ["M9", 67.080, 90.000],
    ["M9", 67.080, 94.000], ["M9", 67.080, 98.000], ["M9", 59.080, 86.000], ["M9", 59.080, 90.000],
    ["M9", 59.080, 94.000], ["M9", 59.080, 98.000], ["M9", 67.080, 142.000], ["M9", 67.080, 146.000],
    ["M9", 67.080, 150.000], ["M9", 67.080, 154.000], ["M9", 59.080, 142.000], ["M9", 59.080, 146.000],
    ["M9", 59.080, 150.000], ["M9", 59.080, 154.000], ["M9", 67.080, 198.000], ["M9", 67.080, 202.000],
    ["M9", 67.080, 206.000], ["M9", 67.080, 210.000], ["M9", 59.080, 198.000], ["M9", 59.080, 202.000],
    ["M9", 59.080, 206.000], ["M9", 59.080, 210.000], ["M9", 99.080, 6.000], ["M9", 99.080, 10.000],
    ["M9", 99.080, 14.000], ["M9", 91.080, 6.000], ["M9", 91.080, 10.000], ["M9", 91.080, 14.000],
    ["M9", 99.080, 58.000], ["M9", 99.080, 62.000], ["M9", 99.080, 66.000], ["M9", 99.080, 70.000],
    ["M9", 91.080, 58.000], ["M9", 91.080, 62.000], ["M9", 91.080, 66.000], ["M9", 91.080, 70.000],
    ["M9", 99.080, 114.000], ["M9", 99.080, 118.000], ["M9", 99.080, 122.000], ["M9", 99.080, 126.000],
    ["M9", 91.080, 114.000], ["M9", 91.080, 118.000], ["M9", 91.080, 122.000], ["M9", 91.080, 126.000],
    ["M9", 99.080, 170.000], ["M9", 99.080, 174.000], ["M9", 99.080, 178.000], ["M9", 99.080, 182.000],
    ["M9", 91.080, 170.000], ["M9", 91.080, 174.000], ["M9", 91.080, 178.000], ["M9", 91.080, 182.000],
    ["M9", 123.080, 30.000], ["M9", 123.080, 34.000], ["M9", 123.080, 38.000], ["M9", 123.080, 42.000],
    ["M9", 115.080, 30.000], ["M9", 115.080, 34.000], ["M9", 115.080, 38.000], ["M9", 115.080, 42.000],
    ["M9", 123.080, 86.000], ["M9", 123.080, 90.000], ["M9", 123.080, 94.000], ["M9", 123.080, 98.000],
    ["M9", 115.080, 86.000], ["M9", 115.080, 90.000], ["M9", 115.080, 94.000], ["M9", 115.080, 98.000],
    ["M9", 155.080, 6.000], ["M9", 155.080, 10.000], ["M9", 155.080, 14.000], ["M9", 147.080, 6.000],
    ["M9", 147.080, 10.000], ["M9", 147.080, 14.000], ["M9", 155.080, 58.000], ["M9", 155.080, 62.000],
    ["M9", 155.080, 66.000], ["M9", 155.080, 70.000], ["M9", 147.080, 58.000], ["M9", 147.080, 62.000],
    ["M9", 147.080, 66.000], ["M9", 147.080, 70.000], ["M9", 179.080, 30.000], ["M9", 179.080, 34.000],
    ["M9", 179.080, 38.000], ["M9", 179.080, 42.000], ["M9", 171.080, 30.000], ["M9", 171.080, 34.000],
    ["M9", 171.080, 38.000], ["M9", 171.080, 42.000], ["M9", 179.080, 86.000], ["M9", 179.080, 90.000],
    ["M9", 179.080, 94.000], ["M9", 179.080, 98.000], ["M9", 171.080, 86.000], ["M9", 171.080, 90.000],
    ["M9", 171.080, 94.000], ["M9", 171.080, 98.000], ["M9", 211.080, 6.000], ["M9", 211.080, 10.000],
    ["M9", 211.080, 14.000], ["M9", 203.080, 6.000], ["M9", 203.080, 10.000], ["M9", 203.080, 14.000],
    ["M9", 211.080, 58.000], ["M9", 211.080, 62.000], ["M9", 211.080, 66.000], ["M9", 211.080, 70.000],
    ["M9", 203.080, 58.000], ["M9", 203.080, 62.000], ["M9", 203.080, 66.000], ["M9", 203.080, 70.000]
]
