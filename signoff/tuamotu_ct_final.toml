# Final revision of Tuamotu-CT: admission limits, in the base outline
include = "signoff/tuamotu_ct_final.limits.toml"
design = "build/final/design.json"
patience = 3
# axi_clk is divided from clk outside the block and rises on every other clk edge
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/final/flow/synth/tuamotu_ct.v"
odb = "build/final/flow/final.odb"
gds = "build/final/flow/final.gds"

# The final revision is laid out anew inside the base's final layout: the
# die, every pin and the grid's own layers stay as the base left them.
[frozen]
start = "build/flow/final.odb"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the final revision keeps the base's outline, pin positions and power grid (Tuamotu-CT requirements, section Final RTL drop); only the grid uses M8, M9 and the vias from M7 up"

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

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the AXI4-Lite slave answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of each response is always 0 (Tuamotu-CT interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words and the slave decodes address bits 11:2; bits 1:0 are ignored (Tuamotu-CT interface, section Registers)"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "the chip may assert and release either reset at any time; each passes through its own domain's two-flop reset_sync, and everything else resets from that output (Tuamotu-CT specification, section Resets)"

# Hand-off views that integration reads first, committed from `make final-views`
[[rebuilt]]
committed = "views/tuamotu_ct_final/tuamotu_ct.lef"
built = "build/final/flow/views/tuamotu_ct.lef"

[[rebuilt]]
committed = "views/tuamotu_ct_final/tuamotu_ct.pins"
built = "build/final/flow/views/tuamotu_ct.pins"

[[rebuilt]]
committed = "views/tuamotu_ct_final/tuamotu_ct_*.lib"
built = "build/final/flow/views/tuamotu_ct_*.lib"
