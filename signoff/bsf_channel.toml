include = "signoff/bsf_channel.limits.toml"
design = "designs/bsf_channel.json"
patience = 3

[files]
synth = "build/bsf_channel/results/asap7/bsf_channel/base/1_2_yosys.v"
odb = "build/bsf_channel/results/asap7/bsf_channel/base/6_final.odb"
gds = "build/bsf_channel/results/asap7/bsf_channel/base/6_final.gds"

# The top's SRAMs, which the partition's bench runs with.
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/bsf_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsf_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lnk_rst_n"]
modes = ["func"]
reason = "asynchronous resets enter only through the reset synchronizers of each domain"

[[crossing]]
scheme = "synchroniser"
from = ["*u_link_fifo*write_gray*", "*u_link_fifo*read_gray*"]
reason = "link FIFO pointers cross in Gray code through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["*u_link_fifo*entry_q*"]
reason = "FIFO words are read only once the synchronized write pointer shows them written"

# Port budgets of the partition, from the specification's floorplan: read
# data leaves the SRAMs beside the west edge, read control leaves registers
# beside them, configuration comes from the top's west strip, and the link
# budget keeps 50 ps for the top's wire to its own pins.
[[timing.port]]
name = "rd_tile*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "rd_map*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "rd_*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "evt_*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "lnk_data*"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "lnk_valid"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "lnk_sof"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
