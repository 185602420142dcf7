include = "signoff/osd_part.limits.toml"
design = "designs/osd_part_eco.json"

[files]
synth = "build/osd_part_eco/synth.v"
odb = "build/osd_part_eco/6_final.odb"
gds = "build/osd_part_eco/6_final.gds"

# The tie-break ECO starts from the closed partition, which keeps its outline,
# pins, pin order and SRAM places in all eight instances. Registers, clock
# gates and SRAMs are held in place. The exceptions are the frozen sorter
# gates, which the patched netlist drops or which shift a few sites to let the
# new gates into the padding room, the repair buffers on their nets, and the
# drivers of the compare inputs, which the ECO's repair resizes and legalizes
# beside their old places.
[frozen]
start = "$frozen_part"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_sorter/_*_", "u_sorter/place*", "u_sorter/rebuffer*", "u_sorter/hold*",
          "place*", "hold*", "clone*", "rebuffer*", "u_loader/_*_", "input*"]
reason = "the ECO removes the frozen sorter's rank and compare gates with their repair buffers, shifts the sorter's other gates beside their places to make room for the new ones, and resizes the loader gates that drive the widened compares"

[vars]
frozen_part = "build/osd_part/6_final.odb"

# Partition budgets, derived in the partition constraints: the spine stage is one register away
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/osd_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osd_part_shift.sdc"]

# The kit's models OR each write into the stored word, and the 64x28 ships none
[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# The interface specification, section Dispatch port (partition): dispatch
# beat bits 127:99 and result beat bits 63:61 are 0
[[allow]]
what = "unread_input"
names = ["disp_data[99]", "disp_data[100]", "disp_data[101]", "disp_data[102]", "disp_data[103]",
         "disp_data[104]", "disp_data[105]", "disp_data[106]", "disp_data[107]", "disp_data[108]",
         "disp_data[109]", "disp_data[110]", "disp_data[111]", "disp_data[112]", "disp_data[113]",
         "disp_data[114]", "disp_data[115]", "disp_data[116]", "disp_data[117]", "disp_data[118]",
         "disp_data[119]", "disp_data[120]", "disp_data[121]", "disp_data[122]", "disp_data[123]",
         "disp_data[124]", "disp_data[125]", "disp_data[126]", "disp_data[127]"]
reason = "dispatch beat bits 127:99 are 0 by the interface specification and carry nothing"

[[allow]]
what = "constant_output"
names = ["ret_data[61]", "ret_data[62]", "ret_data[63]"]
reason = "result beat bits 63:61 are 0 by the interface specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
