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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains; the ECO's new flops join the ends of the shortest chains and take over their scan out ports"

# PORT BUDGETS OF OUR OWN
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mbist_*"
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ev*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wr_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["wr_data[72]", "wr_data[73]", "wr_data[74]", "wr_data[75]", "wr_data[76]", "wr_data[77]", "wr_data[78]", "wr_data[79]", "wr_data[80]", "wr_data[81]", "wr_data[82]", "wr_data[83]", "wr_data[84]", "wr_data[85]", "wr_data[86]", "wr_data[87]", "wr_data[88]", "wr_data[89]", "rsp_data[42]", "rsp_data[43]", "rsp_data[44]", "rsp_data[45]"]
reason = "tag bits 89:73 of a work request are zero by the interface, and bit 72 (lane bit 3) is zero with six lanes; bits 45:42 of a status word are zero by the interface"

# ECO TARGETS
# Set from the patch before the ECO ran: make eco-splice copies 1,741 gates
# and adds 22 flops, P = 1,763 cells. Added cells are the patch, the repair
# and hold cells and the filler that closes the rows where dead gates stood,
# at most 2P. Removed cells are the gates that the patch leaves dead and the
# filler under new cells, at most 2P. About two nets are new or changed for
# each new cell, and some that lost a pin, so at most 3P nets are rerouted.
[[goal]]
figure = "cells_added"
max = 3526

[[goal]]
figure = "cells_removed"
max = 3526

[[goal]]
figure = "nets_rerouted"
max = 5289
