include = "signoff/sfu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/sfu.v"

# own behavioural models: the kit's 256x128 model ORs writes, the 64x256 has none
# and the 64x64 register file's has the wrong ports
[[macro]]
name = "fakeram_256x128"
model = ["tb/sfu_fault_pkg.sv", "macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sfu_fault_pkg.sv", "macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/sfu_fault_pkg.sv", "macros/fakeregfile_64x64.sv"]
