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
# beside their old places. Outside the sorter the list names exactly the cells
# that the ECO's change report gives as removed or moved, as
# scripts/eco_frozen_names.py prints them from build/osd_part_eco/eco_changes.rpt.
[frozen]
start = "$frozen_part"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_sorter/_*_", "u_sorter/place*", "u_sorter/rebuffer*", "u_sorter/hold*", "clone1832",
  "clone1839", "clone5254", "hold3425", "hold4447", "hold5329",
  "input1733", "place1084", "place1573", "place1579", "place1580",
  "place1581", "place1584", "place1585", "place1587", "place1590",
  "place1591", "place1592", "place1594", "place1596", "place1607",
  "place1610", "place1615", "rebuffer1833", "rebuffer1840", "u_loader/_0798_",
  "u_loader/_0799_", "u_loader/_0800_", "u_loader/_0801_", "u_loader/_0802_", "u_loader/_0803_",
  "u_loader/_0804_", "u_loader/_0805_", "u_loader/_0806_", "u_loader/_0807_", "u_loader/_0808_",
  "u_loader/_0809_", "u_loader/_0810_", "u_loader/_0811_", "u_loader/_0812_", "u_loader/_0813_",
  "u_loader/_0814_", "u_loader/_0815_", "u_loader/_0819_", "u_loader/_0820_", "u_loader/_0821_",
  "u_loader/_0822_", "u_loader/_0823_", "u_loader/_0824_", "u_loader/_0825_", "u_loader/_0826_",
  "u_loader/_0827_", "u_loader/_0828_", "u_loader/_0829_", "u_loader/_0830_", "u_loader/_0831_",
  "u_loader/_0832_", "u_loader/_0833_", "u_loader/_0834_", "u_loader/_0835_", "u_loader/_0836_",
  "u_loader/_0837_", "u_loader/_0838_",
]
reason = "the ECO removes the frozen sorter's rank and compare gates with their repair buffers, also the 24 repair buffers outside the sorter on their nets, shifts the sorter's other gates beside their places to make room for the new ones, and moves 38 loader gates and one input buffer that drives the sorter, which the repair resized or legalized beside their places"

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
