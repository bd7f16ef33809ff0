# Base revision of Tuamotu-CT
include = "signoff/tuamotu_ct.limits.toml"
design = "design.json"
patience = 3
# axi_clk is divided from clk outside the block and rises on every other clk edge
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/tuamotu_ct.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tuamotu_ct_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tuamotu_ct_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan; the RTL drives scan_out low"
