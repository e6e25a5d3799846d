# ============================================================================
# tkr_part.toml
# Sign-off configuration of the partition
# ============================================================================

include = "signoff/tkr_part.limits.toml"
design = "designs/tkr_part.json"

# The routed database after its threshold and slew repairs (part-slew), or
# with -D part_results=... the routed one before them (PART_ECO = 0)
[vars]
part_results = "build/part/results/asap7/tkr_part/base_slew"

[files]
synth = "build/part/results/asap7/tkr_part/base/1_2_yosys.v"
odb   = "$part_results/6_final.odb"
gds   = "$part_results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tkr_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tkr_part.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# West and east ports meet the neighbouring copies across a 10 um channel,
# channel-edge ports come from the top column. Every registered output
# changes no earlier than 15 ps after the mean clock edge.
[[timing.port]]
name     = "*_in_*"
input_ns = [0.015, 0.460]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*_out_*"
output_ns = [-0.007, 0.500]
load_ff   = 3

[[timing.port]]
name     = "sel_*"
input_ns = [0.015, 0.600]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "rd_*"
input_ns = [0.015, 0.600]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "fill_*"
input_ns = [0.015, 0.600]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "cfg_*"
input_ns = [0.015, 0.600]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "rst_n"
input_ns = [0.015, 0.600]
driver   = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
input_ns  = [0.015, 0.600]
output_ns = [-0.007, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name   = "clk"
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

# The kit's model of this register file has other ports than its LEF.
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become SDFH scan flops after the floorplan, and the two chains are stitched after global placement"
