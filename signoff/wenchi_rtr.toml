include = "signoff/wenchi_rtr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/wenchi_rtr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wenchi_rtr/base/6_final.odb"
gds = "build/flow/results/asap7/wenchi_rtr/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
