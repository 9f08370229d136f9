include = "signoff/wenchi_rtr.limits.toml"
design = "design.json"
# the level is flat with about 133,000 cells after global routing (r19),
# more than twice the estimate (design review DR-16), so every tool of the run
# is given three times its time-out
patience = 3

[files]
synth = "build/flow/results/asap7/wenchi_rtr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wenchi_rtr/base/6_final.odb"
gds = "build/flow/results/asap7/wenchi_rtr/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = ["clk", "ref_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["link*", "host*", "mem*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_timer.divider[2]"]
reason = "the reference divider's top bit, a level that changes every 40 ns, is sampled by two flops on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ref_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through rtr_reset_sync on their own clocks"

[[crossing]]
scheme = "other"
from = ["rst_n", "ref_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets released while the chains shift"
