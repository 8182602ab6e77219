import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# cells come from the kit's streams, macros without a stream keep their LEF outline
libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layouts = libraries

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if missing:
    print(f"cells without a layout: {len(missing)}, such as {missing[0]}")
layout.write(out)
print(f"wrote {out}: {layout.cells()} cells")
