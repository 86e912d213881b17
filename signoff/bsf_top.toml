include = "signoff/bsf_top.limits.toml"
design = "designs/bsf_top.json"
patience = 4

[files]
synth = "build/bsf_top/results/asap7/bsf_top/base/1_2_yosys.v"
odb = "build/bsf_top/results/asap7/bsf_top/base/6_final.odb"
gds = "build/bsf_top/results/asap7/bsf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsf_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bsf_channel"
lef = "build/bsf_channel/abstract/bsf_channel.lef"
gds = "build/bsf_channel/results/asap7/bsf_channel/base/6_final.gds"
lib = { slow = "build/bsf_channel/abstract/bsf_channel_SS.lib", typical = "build/bsf_channel/abstract/bsf_channel_TT.lib", fast = "build/bsf_channel/abstract/bsf_channel_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lnk_rst_n*", "pos_rst_n"]
modes = ["func"]
reason = "asynchronous resets enter only through the reset synchronizers of each domain"

[[crossing]]
scheme = "synchroniser"
from = ["pos_valid", "*u_position*toggle*"]
reason = "the sample toggle crosses from pos_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["pos_sample", "*u_position*hold*"]
reason = "the held sample is read only after the synchronized toggle shows it stable"

# Drivers and loads that the specification states for every port, and the
# scan ports' budget (chains shift at 10 ns).
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The limits give the port budgets in func. In shift the SDC keeps them for
# the ingest, status and link ports, and gives the position sample half of
# the 10 ns shift period.
[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "sts_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "pos_valid"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "pos_sample*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "lnk_data*"
modes = ["shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "lnk_valid*"
modes = ["shift"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "lnk_sof*"
modes = ["shift"]
output_ns = [0.0, 0.6]
