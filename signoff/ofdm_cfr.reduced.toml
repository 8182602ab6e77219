# the reduced outline is a late change: the RTL, the slice and the top's netlist stay as they are,
# and only the top is placed and routed again in an outline 19.19 um lower
[frozen]
start = "$build/$full_layout/6_final.def"
keep = ["ports", "pins", "logic"]
except = ["fab_out_*"]
reason = "the north edge moved down by 19.19 um for the strip that the block to the north asked for, so the fab_out_ pins on it keep their x and layer but not their y; the logic is placed, buffered, sized and given its clock tree again, which the logic kind allows, while the scan chains keep the full outline's order and timing repair rebuilds no cone and swaps no pin"

[[goal]]
figure = "die_area_um2"
max = 326620
