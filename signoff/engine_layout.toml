# Keelback-CMP engine: the layout, corners, macros and checks that both speed grades sign off

[files]
synth = "build/syn/engine/cmp_engine.v"
def = "build/pnr/engine/final.def"
gds = "build/pnr/engine/final.gds"

[[corner]]
name = "SS"
lib = ["build/lib/asap7sc7p5t_*_SS.lib.gz"]

[[corner]]
name = "TT"
lib = ["build/lib/asap7sc7p5t_*_TT.lib.gz"]

[[corner]]
name = "FF"
lib = ["build/lib/asap7sc7p5t_*_FF.lib.gz"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The bench runs the engine inside the cluster, whose page and staging buffers need their model
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The compress stream of every pass is exactly 1,024 groups, which the intake counts
[[allow]]
what = "unread_input"
names = ["cmp_last"]
reason = "the intake frames each pass by counting its 1,024 groups; cmp_last stays in the stream interface that the plan fixes and is registered at the boundary but not read"

# Synthesis names the bits of these unpacked arrays by element, the RTL by flat bit
[[retimed]]
registers = ["u_decomp.addr_byte", "u_decomp.addr_root", "u_decomp.x_byte", "u_decomp.x_select", "u_decomp.x_source", "u_decomp.x_turn"]
reason = "the netlist names these unpacked array registers by element and bit, so they have no partner by name; make equiv-engine proves the placed engine equal to the RTL"
