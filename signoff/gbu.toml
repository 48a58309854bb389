# The feed points are generated from the floorplan by flow/power_sources.tcl.
include = ["signoff/gbu.limits.toml", "signoff/gbu_power.toml"]
design = "design.json"
# About 100,000 cells and 22 macros, flat: every tool gets four times its usual time.
patience = 4

# The layout that sign-off takes: the flow variant of the ECO on the routed design (make eco). -D layout=base
# judges the base flow's layout before the ECO.
[vars]
layout = "eco"

[files]
synth = "build/gbu/results/asap7/gbu/base/1_2_yosys.v"
odb = "build/gbu/results/asap7/gbu/$layout/6_final.odb"
gds = "build/gbu/results/asap7/gbu/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gbu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbu_shift.sdc"]

# The chain ports in the functional mode, where scan_en is low and they carry no data: half a period of
# their chain's clock, as the functional SDC gives them (chain 16 shifts on pclk).
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains by placement"

[[rebuilt]]
committed = "signoff/gbu_power.toml"
built = "build/gbu/power_sources.toml"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the registers are 32-bit words at word addresses; the interface description ignores address bits 1:0"

# CROSSINGS
# The specification, section Clocking and crossings: one four-phase request and acknowledge between pclk and
# clk, two-stage synchronisers on both handshake lines and on the two status bits, and data that is held in
# flip-flops for the whole handshake and taken only under the synchronised request or acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_out", "u_cdc.acknowledge_out", "u_ctrl.status_done", "u_ctrl.status_error"]
reason = "the request and acknowledge of the four-phase handshake, and the sticky done and error bits for irq_done and irq_error, each a level held until the other side answers or the bit is cleared"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc.u_main_reset_sync.u_first_stage", "u_cdc.u_main_reset_sync.u_second_stage", "u_reset_sync_clk.u_first_stage", "u_reset_sync_clk.u_second_stage", "u_reset_sync_ready.u_first_stage", "u_reset_sync_ready.u_second_stage", "u_reset_sync_result.u_first_stage", "u_reset_sync_result.u_second_stage"]
reason = "rst_n is asserted asynchronously and released through a two-stage reset synchroniser in clk (one for the logic and one at each stream port's handshake), and in pclk for the pclk half of the crossing"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_cdc.u_apb_reset_sync.u_first_stage", "u_cdc.u_apb_reset_sync.u_second_stage", "u_reset_sync_pclk.u_first_stage", "u_reset_sync_pclk.u_second_stage"]
reason = "presetn is asserted asynchronously and released through a two-stage reset synchroniser in pclk, and in clk for the clk half of the crossing"

[[crossing]]
scheme = "qualified"
from = ["u_csr.config_share", "u_csr.config_base", "u_csr.config_agg_max", "u_csr.config_base_mode", "u_csr.request_data", "u_csr.request_index", "u_csr.request_write"]
reason = "written only while no access is in flight (APB holds pready low for the whole handshake), cleared by presetn only from its second pclk edge, after the clk side has dropped the request at its first edge in that reset, and taken in clk only under command_valid, which follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.response_data", "u_ctrl.response_error"]
reason = "loaded in clk at the edge where the acknowledge rises and held until the next command, and taken in pclk only under response_valid, which follows the synchronised acknowledge"

# GOALS OF RELEASE 1.1
# Standard-cell power on the workload at TT at least 10% below release 1.0's 23.214 mW (run 16).
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 20.89
