include = "signoff/osd_top.limits.toml"
design = "designs/osd_top_eco.json"

# The ECO top is the frozen top after one timing round with the ECO
# partition's views (make eco-top), and its GDS merges the ECO partition's.
[files]
synth = "build/osd_top/synth.v"
odb = "build/osd_top_eco/6_final.odb"
gds = "build/osd_top_eco/6_final.gds"

[frozen]
start = "$frozen_top"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# Sized up on the scan_out paths that the ECO partition's views slow down,
# and legalized beside their frozen places (run E10, printed by
# scripts/eco_frozen_names.py --level osd_top from make eco-top's change report)
except = ["place13772", "place13806"]
reason = "the tie-break ECO changes the partition's inside only, so the top keeps its outline, pins and pin order, and its timing round adds hold buffers and swaps thresholds with every frozen cell, partition and SRAM in its place, except two buffers on the scan_out paths that the ECO partition's slower clock-to-scan_out arcs fail, which it sizes up and moves by at most 0.54 um"

# The tie-heavy workload, compared with the model's tie-break order
[[extra_bench]]
top = "osd_top_tb"
files = ["tb/osd_top_tb.sv"]
plusargs = ["+test=random +case=ties"]

[[mode]]
name = "func"
sdc = ["constraints/osd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osd_top_shift.sdc"]

# The kit's models OR each write into the stored word, and the 64x28 ships none
[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "osd_part"
lef = "$part_views/osd_part.lef"
gds = "$part_gds"
lib = { slow = "$part_views/osd_part_ss.lib", typical = "$part_views/osd_part_tt.lib", fast = "$part_views/osd_part_ff.lib" }
report = "$part_report"

# The ECO partition's views, layout and sign-off run
[vars]
part_views = "build/osd_part_eco/views"
part_gds = "build/osd_part_eco/6_final.gds"
part_report = "build/signoff/osd_part_eco/report.json"
frozen_top = "build/osd_top/6_final.odb"

# The interface specification, section Output beats: bits 63:60 of every
# output beat are 0
[[allow]]
what = "constant_output"
names = ["out_data[60]", "out_data[61]", "out_data[62]", "out_data[63]"]
reason = "output beat bits 63:60 are 0 by the interface specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# The grower's second lookup stage holds the check bit twice, as
# result_tag[0] and check_result, with the same reset and the same next
# state. Yosys merges the two registers, and the rtl check does not pair the
# merged one.
[[retimed]]
registers = ["u_grower.result_tag[0]"]
reason = "synthesis merges it with u_grower.check_result, which loads the same check_stage on every clock edge and has the same reset"

[[coverage.exclude]]
module = "osd_slot_loader"
text = ["slot_rows[slot] <= beat_row_valid ?"]
reason = "every cluster that the grower builds holds its seed detector as row 0, so no first beat from the top lacks a row; the partition bench covers a cluster without rows"

[[coverage.exclude]]
module = "osd_dispatcher"
text = ["default: state <= EMPTY;"]
reason = "the state register leaves reset as EMPTY and only ever loads one of the five named codes, so no input reaches the three unused codes"

# Bumps are 16 um pads on a 34.56 um checkerboard of alternating VDD and VSS.
# Each pad feeds the two M9 straps of its net under it, at three points.
[power]
sources.VDD = [
  ["M9", 7.02, 11.28], ["M9", 7.02, 17.28], ["M9", 7.02, 23.28], ["M9", 15.66, 11.28],
  ["M9", 15.66, 17.28], ["M9", 15.66, 23.28], ["M9", 7.02, 80.4], ["M9", 7.02, 86.4],
  ["M9", 7.02, 92.4], ["M9", 15.66, 80.4], ["M9", 15.66, 86.4], ["M9", 15.66, 92.4],
  ["M9", 7.02, 149.52], ["M9", 7.02, 155.52], ["M9", 7.02, 161.52], ["M9", 15.66, 149.52],
  ["M9", 15.66, 155.52], ["M9", 15.66, 161.52], ["M9", 7.02, 218.64], ["M9", 7.02, 224.64],
  ["M9", 7.02, 230.64], ["M9", 15.66, 218.64], ["M9", 15.66, 224.64], ["M9", 15.66, 230.64],
  ["M9", 7.02, 287.76], ["M9", 7.02, 293.76], ["M9", 7.02, 299.76], ["M9", 15.66, 287.76],
  ["M9", 15.66, 293.76], ["M9", 15.66, 299.76], ["M9", 7.02, 356.88], ["M9", 7.02, 362.88],
  ["M9", 7.02, 368.88], ["M9", 15.66, 356.88], ["M9", 15.66, 362.88], ["M9", 15.66, 368.88],
  ["M9", 41.58, 45.84], ["M9", 41.58, 51.84], ["M9", 41.58, 57.84], ["M9", 50.22, 45.84],
  ["M9", 50.22, 51.84], ["M9", 50.22, 57.84], ["M9", 41.58, 114.96], ["M9", 41.58, 120.96],
  ["M9", 41.58, 126.96], ["M9", 50.22, 114.96], ["M9", 50.22, 120.96], ["M9", 50.22, 126.96],
  ["M9", 41.58, 184.08], ["M9", 41.58, 190.08], ["M9", 41.58, 196.08], ["M9", 50.22, 184.08],
  ["M9", 50.22, 190.08], ["M9", 50.22, 196.08], ["M9", 41.58, 253.2], ["M9", 41.58, 259.2],
  ["M9", 41.58, 265.2], ["M9", 50.22, 253.2], ["M9", 50.22, 259.2], ["M9", 50.22, 265.2],
  ["M9", 41.58, 322.32], ["M9", 41.58, 328.32], ["M9", 41.58, 334.32], ["M9", 50.22, 322.32],
  ["M9", 50.22, 328.32], ["M9", 50.22, 334.32], ["M9", 41.58, 391.44], ["M9", 41.58, 397.44],
  ["M9", 41.58, 403.44], ["M9", 50.22, 391.44], ["M9", 50.22, 397.44], ["M9", 50.22, 403.44],
  ["M9", 76.14, 11.28], ["M9", 76.14, 17.28], ["M9", 76.14, 23.28], ["M9", 84.78, 11.28],
  ["M9", 84.78, 17.28], ["M9", 84.78, 23.28], ["M9", 76.14, 80.4], ["M9", 76.14, 86.4],
  ["M9", 76.14, 92.4], ["M9", 84.78, 80.4], ["M9", 84.78, 86.4], ["M9", 84.78, 92.4],
  ["M9", 76.14, 149.52], ["M9", 76.14, 155.52], ["M9", 76.14, 161.52], ["M9", 84.78, 149.52],
  ["M9", 84.78, 155.52], ["M9", 84.78, 161.52], ["M9", 76.14, 218.64], ["M9", 76.14, 224.64],
  ["M9", 76.14, 230.64], ["M9", 84.78, 218.64], ["M9", 84.78, 224.64], ["M9", 84.78, 230.64],
  ["M9", 76.14, 287.76], ["M9", 76.14, 293.76], ["M9", 76.14, 299.76], ["M9", 84.78, 287.76],
  ["M9", 84.78, 293.76], ["M9", 84.78, 299.76], ["M9", 76.14, 356.88], ["M9", 76.14, 362.88],
  ["M9", 76.14, 368.88], ["M9", 84.78, 356.88], ["M9", 84.78, 362.88], ["M9", 84.78, 368.88],
  ["M9", 110.7, 45.84], ["M9", 110.7, 51.84], ["M9", 110.7, 57.84], ["M9", 119.34, 45.84],
  ["M9", 119.34, 51.84], ["M9", 119.34, 57.84], ["M9", 110.7, 114.96], ["M9", 110.7, 120.96],
  ["M9", 110.7, 126.96], ["M9", 119.34, 114.96], ["M9", 119.34, 120.96], ["M9", 119.34, 126.96],
  ["M9", 110.7, 184.08], ["M9", 110.7, 190.08], ["M9", 110.7, 196.08], ["M9", 119.34, 184.08],
  ["M9", 119.34, 190.08], ["M9", 119.34, 196.08], ["M9", 110.7, 253.2], ["M9", 110.7, 259.2],
  ["M9", 110.7, 265.2], ["M9", 119.34, 253.2], ["M9", 119.34, 259.2], ["M9", 119.34, 265.2],
  ["M9", 110.7, 322.32], ["M9", 110.7, 328.32], ["M9", 110.7, 334.32], ["M9", 119.34, 322.32],
  ["M9", 119.34, 328.32], ["M9", 119.34, 334.32], ["M9", 110.7, 391.44], ["M9", 110.7, 397.44],
  ["M9", 110.7, 403.44], ["M9", 119.34, 391.44], ["M9", 119.34, 397.44], ["M9", 119.34, 403.44],
  ["M9", 145.26, 11.28], ["M9", 145.26, 17.28], ["M9", 145.26, 23.28], ["M9", 153.9, 11.28],
  ["M9", 153.9, 17.28], ["M9", 153.9, 23.28], ["M9", 145.26, 80.4], ["M9", 145.26, 86.4],
  ["M9", 145.26, 92.4], ["M9", 153.9, 80.4], ["M9", 153.9, 86.4], ["M9", 153.9, 92.4],
  ["M9", 145.26, 149.52], ["M9", 145.26, 155.52], ["M9", 145.26, 161.52], ["M9", 153.9, 149.52],
  ["M9", 153.9, 155.52], ["M9", 153.9, 161.52], ["M9", 145.26, 218.64], ["M9", 145.26, 224.64],
  ["M9", 145.26, 230.64], ["M9", 153.9, 218.64], ["M9", 153.9, 224.64], ["M9", 153.9, 230.64],
  ["M9", 145.26, 287.76], ["M9", 145.26, 293.76], ["M9", 145.26, 299.76], ["M9", 153.9, 287.76],
  ["M9", 153.9, 293.76], ["M9", 153.9, 299.76], ["M9", 145.26, 356.88], ["M9", 145.26, 362.88],
  ["M9", 145.26, 368.88], ["M9", 153.9, 356.88], ["M9", 153.9, 362.88], ["M9", 153.9, 368.88],
  ["M9", 179.82, 45.84], ["M9", 179.82, 51.84], ["M9", 179.82, 57.84], ["M9", 188.46, 45.84],
  ["M9", 188.46, 51.84], ["M9", 188.46, 57.84], ["M9", 179.82, 114.96], ["M9", 179.82, 120.96],
  ["M9", 179.82, 126.96], ["M9", 188.46, 114.96], ["M9", 188.46, 120.96], ["M9", 188.46, 126.96],
  ["M9", 179.82, 184.08], ["M9", 179.82, 190.08], ["M9", 179.82, 196.08], ["M9", 188.46, 184.08],
  ["M9", 188.46, 190.08], ["M9", 188.46, 196.08], ["M9", 179.82, 253.2], ["M9", 179.82, 259.2],
  ["M9", 179.82, 265.2], ["M9", 188.46, 253.2], ["M9", 188.46, 259.2], ["M9", 188.46, 265.2],
  ["M9", 179.82, 322.32], ["M9", 179.82, 328.32], ["M9", 179.82, 334.32], ["M9", 188.46, 322.32],
  ["M9", 188.46, 328.32], ["M9", 188.46, 334.32], ["M9", 179.82, 391.44], ["M9", 179.82, 397.44],
  ["M9", 179.82, 403.44], ["M9", 188.46, 391.44], ["M9", 188.46, 397.44], ["M9", 188.46, 403.44],
  ["M9", 214.38, 11.28], ["M9", 214.38, 17.28], ["M9", 214.38, 23.28], ["M9", 223.02, 11.28],
  ["M9", 223.02, 17.28], ["M9", 223.02, 23.28], ["M9", 214.38, 80.4], ["M9", 214.38, 86.4],
  ["M9", 214.38, 92.4], ["M9", 223.02, 80.4], ["M9", 223.02, 86.4], ["M9", 223.02, 92.4],
  ["M9", 214.38, 149.52], ["M9", 214.38, 155.52], ["M9", 214.38, 161.52], ["M9", 223.02, 149.52],
  ["M9", 223.02, 155.52], ["M9", 223.02, 161.52], ["M9", 214.38, 218.64], ["M9", 214.38, 224.64],
  ["M9", 214.38, 230.64], ["M9", 223.02, 218.64], ["M9", 223.02, 224.64], ["M9", 223.02, 230.64],
  ["M9", 214.38, 287.76], ["M9", 214.38, 293.76], ["M9", 214.38, 299.76], ["M9", 223.02, 287.76],
  ["M9", 223.02, 293.76], ["M9", 223.02, 299.76], ["M9", 214.38, 356.88], ["M9", 214.38, 362.88],
  ["M9", 214.38, 368.88], ["M9", 223.02, 356.88], ["M9", 223.02, 362.88], ["M9", 223.02, 368.88],
  ["M9", 248.94, 45.84], ["M9", 248.94, 51.84], ["M9", 248.94, 57.84], ["M9", 257.58, 45.84],
  ["M9", 257.58, 51.84], ["M9", 257.58, 57.84], ["M9", 248.94, 114.96], ["M9", 248.94, 120.96],
  ["M9", 248.94, 126.96], ["M9", 257.58, 114.96], ["M9", 257.58, 120.96], ["M9", 257.58, 126.96],
  ["M9", 248.94, 184.08], ["M9", 248.94, 190.08], ["M9", 248.94, 196.08], ["M9", 257.58, 184.08],
  ["M9", 257.58, 190.08], ["M9", 257.58, 196.08], ["M9", 248.94, 253.2], ["M9", 248.94, 259.2],
  ["M9", 248.94, 265.2], ["M9", 257.58, 253.2], ["M9", 257.58, 259.2], ["M9", 257.58, 265.2],
  ["M9", 248.94, 322.32], ["M9", 248.94, 328.32], ["M9", 248.94, 334.32], ["M9", 257.58, 322.32],
  ["M9", 257.58, 328.32], ["M9", 257.58, 334.32], ["M9", 248.94, 391.44], ["M9", 248.94, 397.44],
  ["M9", 248.94, 403.44], ["M9", 257.58, 391.44], ["M9", 257.58, 397.44], ["M9", 257.58, 403.44],
]
sources.VSS = [
  ["M9", 11.34, 45.84], ["M9", 11.34, 51.84], ["M9", 11.34, 57.84], ["M9", 19.98, 45.84],
  ["M9", 19.98, 51.84], ["M9", 19.98, 57.84], ["M9", 11.34, 114.96], ["M9", 11.34, 120.96],
  ["M9", 11.34, 126.96], ["M9", 19.98, 114.96], ["M9", 19.98, 120.96], ["M9", 19.98, 126.96],
  ["M9", 11.34, 184.08], ["M9", 11.34, 190.08], ["M9", 11.34, 196.08], ["M9", 19.98, 184.08],
  ["M9", 19.98, 190.08], ["M9", 19.98, 196.08], ["M9", 11.34, 253.2], ["M9", 11.34, 259.2],
  ["M9", 11.34, 265.2], ["M9", 19.98, 253.2], ["M9", 19.98, 259.2], ["M9", 19.98, 265.2],
  ["M9", 11.34, 322.32], ["M9", 11.34, 328.32], ["M9", 11.34, 334.32], ["M9", 19.98, 322.32],
  ["M9", 19.98, 328.32], ["M9", 19.98, 334.32], ["M9", 11.34, 391.44], ["M9", 11.34, 397.44],
  ["M9", 11.34, 403.44], ["M9", 19.98, 391.44], ["M9", 19.98, 397.44], ["M9", 19.98, 403.44],
  ["M9", 45.9, 11.28], ["M9", 45.9, 17.28], ["M9", 45.9, 23.28], ["M9", 54.54, 11.28],
  ["M9", 54.54, 17.28], ["M9", 54.54, 23.28], ["M9", 45.9, 80.4], ["M9", 45.9, 86.4],
  ["M9", 45.9, 92.4], ["M9", 54.54, 80.4], ["M9", 54.54, 86.4], ["M9", 54.54, 92.4],
  ["M9", 45.9, 149.52], ["M9", 45.9, 155.52], ["M9", 45.9, 161.52], ["M9", 54.54, 149.52],
  ["M9", 54.54, 155.52], ["M9", 54.54, 161.52], ["M9", 45.9, 218.64], ["M9", 45.9, 224.64],
  ["M9", 45.9, 230.64], ["M9", 54.54, 218.64], ["M9", 54.54, 224.64], ["M9", 54.54, 230.64],
  ["M9", 45.9, 287.76], ["M9", 45.9, 293.76], ["M9", 45.9, 299.76], ["M9", 54.54, 287.76],
  ["M9", 54.54, 293.76], ["M9", 54.54, 299.76], ["M9", 45.9, 356.88], ["M9", 45.9, 362.88],
  ["M9", 45.9, 368.88], ["M9", 54.54, 356.88], ["M9", 54.54, 362.88], ["M9", 54.54, 368.88],
  ["M9", 80.46, 45.84], ["M9", 80.46, 51.84], ["M9", 80.46, 57.84], ["M9", 89.1, 45.84],
  ["M9", 89.1, 51.84], ["M9", 89.1, 57.84], ["M9", 80.46, 114.96], ["M9", 80.46, 120.96],
  ["M9", 80.46, 126.96], ["M9", 89.1, 114.96], ["M9", 89.1, 120.96], ["M9", 89.1, 126.96],
  ["M9", 80.46, 184.08], ["M9", 80.46, 190.08], ["M9", 80.46, 196.08], ["M9", 89.1, 184.08],
  ["M9", 89.1, 190.08], ["M9", 89.1, 196.08], ["M9", 80.46, 253.2], ["M9", 80.46, 259.2],
  ["M9", 80.46, 265.2], ["M9", 89.1, 253.2], ["M9", 89.1, 259.2], ["M9", 89.1, 265.2],
  ["M9", 80.46, 322.32], ["M9", 80.46, 328.32], ["M9", 80.46, 334.32], ["M9", 89.1, 322.32],
  ["M9", 89.1, 328.32], ["M9", 89.1, 334.32], ["M9", 80.46, 391.44], ["M9", 80.46, 397.44],
  ["M9", 80.46, 403.44], ["M9", 89.1, 391.44], ["M9", 89.1, 397.44], ["M9", 89.1, 403.44],
  ["M9", 115.02, 11.28], ["M9", 115.02, 17.28], ["M9", 115.02, 23.28], ["M9", 123.66, 11.28],
  ["M9", 123.66, 17.28], ["M9", 123.66, 23.28], ["M9", 115.02, 80.4], ["M9", 115.02, 86.4],
  ["M9", 115.02, 92.4], ["M9", 123.66, 80.4], ["M9", 123.66, 86.4], ["M9", 123.66, 92.4],
  ["M9", 115.02, 149.52], ["M9", 115.02, 155.52], ["M9", 115.02, 161.52], ["M9", 123.66, 149.52],
  ["M9", 123.66, 155.52], ["M9", 123.66, 161.52], ["M9", 115.02, 218.64], ["M9", 115.02, 224.64],
  ["M9", 115.02, 230.64], ["M9", 123.66, 218.64], ["M9", 123.66, 224.64], ["M9", 123.66, 230.64],
  ["M9", 115.02, 287.76], ["M9", 115.02, 293.76], ["M9", 115.02, 299.76], ["M9", 123.66, 287.76],
  ["M9", 123.66, 293.76], ["M9", 123.66, 299.76], ["M9", 115.02, 356.88], ["M9", 115.02, 362.88],
  ["M9", 115.02, 368.88], ["M9", 123.66, 356.88], ["M9", 123.66, 362.88], ["M9", 123.66, 368.88],
  ["M9", 149.58, 45.84], ["M9", 149.58, 51.84], ["M9", 149.58, 57.84], ["M9", 158.22, 45.84],
  ["M9", 158.22, 51.84], ["M9", 158.22, 57.84], ["M9", 149.58, 114.96], ["M9", 149.58, 120.96],
  ["M9", 149.58, 126.96], ["M9", 158.22, 114.96], ["M9", 158.22, 120.96], ["M9", 158.22, 126.96],
  ["M9", 149.58, 184.08], ["M9", 149.58, 190.08], ["M9", 149.58, 196.08], ["M9", 158.22, 184.08],
  ["M9", 158.22, 190.08], ["M9", 158.22, 196.08], ["M9", 149.58, 253.2], ["M9", 149.58, 259.2],
  ["M9", 149.58, 265.2], ["M9", 158.22, 253.2], ["M9", 158.22, 259.2], ["M9", 158.22, 265.2],
  ["M9", 149.58, 322.32], ["M9", 149.58, 328.32], ["M9", 149.58, 334.32], ["M9", 158.22, 322.32],
  ["M9", 158.22, 328.32], ["M9", 158.22, 334.32], ["M9", 149.58, 391.44], ["M9", 149.58, 397.44],
  ["M9", 149.58, 403.44], ["M9", 158.22, 391.44], ["M9", 158.22, 397.44], ["M9", 158.22, 403.44],
  ["M9", 184.14, 11.28], ["M9", 184.14, 17.28], ["M9", 184.14, 23.28], ["M9", 192.78, 11.28],
  ["M9", 192.78, 17.28], ["M9", 192.78, 23.28], ["M9", 184.14, 80.4], ["M9", 184.14, 86.4],
  ["M9", 184.14, 92.4], ["M9", 192.78, 80.4], ["M9", 192.78, 86.4], ["M9", 192.78, 92.4],
  ["M9", 184.14, 149.52], ["M9", 184.14, 155.52], ["M9", 184.14, 161.52], ["M9", 192.78, 149.52],
  ["M9", 192.78, 155.52], ["M9", 192.78, 161.52], ["M9", 184.14, 218.64], ["M9", 184.14, 224.64],
  ["M9", 184.14, 230.64], ["M9", 192.78, 218.64], ["M9", 192.78, 224.64], ["M9", 192.78, 230.64],
  ["M9", 184.14, 287.76], ["M9", 184.14, 293.76], ["M9", 184.14, 299.76], ["M9", 192.78, 287.76],
  ["M9", 192.78, 293.76], ["M9", 192.78, 299.76], ["M9", 184.14, 356.88], ["M9", 184.14, 362.88],
  ["M9", 184.14, 368.88], ["M9", 192.78, 356.88], ["M9", 192.78, 362.88], ["M9", 192.78, 368.88],
  ["M9", 218.7, 45.84], ["M9", 218.7, 51.84], ["M9", 218.7, 57.84], ["M9", 227.34, 45.84],
  ["M9", 227.34, 51.84], ["M9", 227.34, 57.84], ["M9", 218.7, 114.96], ["M9", 218.7, 120.96],
  ["M9", 218.7, 126.96], ["M9", 227.34, 114.96], ["M9", 227.34, 120.96], ["M9", 227.34, 126.96],
  ["M9", 218.7, 184.08], ["M9", 218.7, 190.08], ["M9", 218.7, 196.08], ["M9", 227.34, 184.08],
  ["M9", 227.34, 190.08], ["M9", 227.34, 196.08], ["M9", 218.7, 253.2], ["M9", 218.7, 259.2],
  ["M9", 218.7, 265.2], ["M9", 227.34, 253.2], ["M9", 227.34, 259.2], ["M9", 227.34, 265.2],
  ["M9", 218.7, 322.32], ["M9", 218.7, 328.32], ["M9", 218.7, 334.32], ["M9", 227.34, 322.32],
  ["M9", 227.34, 328.32], ["M9", 227.34, 334.32], ["M9", 218.7, 391.44], ["M9", 218.7, 397.44],
  ["M9", 218.7, 403.44], ["M9", 227.34, 391.44], ["M9", 227.34, 397.44], ["M9", 227.34, 403.44],
  ["M9", 253.26, 11.28], ["M9", 253.26, 17.28], ["M9", 253.26, 23.28], ["M9", 253.26, 80.4],
  ["M9", 253.26, 86.4], ["M9", 253.26, 92.4], ["M9", 253.26, 149.52], ["M9", 253.26, 155.52],
  ["M9", 253.26, 161.52], ["M9", 253.26, 218.64], ["M9", 253.26, 224.64], ["M9", 253.26, 230.64],
  ["M9", 253.26, 287.76], ["M9", 253.26, 293.76], ["M9", 253.26, 299.76], ["M9", 253.26, 356.88],
  ["M9", 253.26, 362.88], ["M9", 253.26, 368.88],
]
