include = "signoff/coe_array.limits.toml"
design = "eco/design.json"
patience = 2

# Release 1.2: CANCEL as a functional ECO on release 1.1's final database.
# make eco-source builds the patched sources under build/eco/src.
[vars]
variant = "cancel"

[files]
synth = "build/flow/results/asap7/coe_array/cancel_synth/1_2_yosys.v"
odb = "build/flow/results/asap7/coe_array/$variant/6_final.odb"
gds = "build/flow/results/asap7/coe_array/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/coe_array_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/coe_array_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coe_array_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]
