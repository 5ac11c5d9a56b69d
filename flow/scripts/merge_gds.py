import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False

libraries = []
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries

layout = pya.Layout()
layout.read(layout_def, options)

# Macros with no drawn view (the fakeram SRAMs) stay empty cells, black boxes
# under their LEF, rather than carrying their LEF pins and blockages as metal.
empty = set()
for cell in layout.each_cell():
    if cell.name.startswith(tuple(empty_macros.split())):
        cell.clear_shapes()
        cell.clear_insts()
        empty.add(cell.name)
if not empty:
    raise SystemExit(f"gds: no cell of {empty_macros} in {layout_def}")
print(f"gds: empty macro cells {', '.join(sorted(empty))}")
layout.write(out)
