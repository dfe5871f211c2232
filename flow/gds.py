import os
import sys

import pya



def tcl_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("set tech("):
                key, value = line[len("set tech("):].split(")", 1)
                values[key] = value.strip().strip("{}").split()
    return values


def main():
    technology = tcl_settings(technology_file)
    tech = pya.Technology()
    tech.load(technology["lyt"][0])
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = technology["tech_lef"] + technology["cell_lefs"] + technology["memory_lef"]
    config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # every cell of the DEF takes its drawn layout from the kit's GDS in place of its LEF view
    sources = technology["cell_gds"] + technology["memory_gds"]
    drawn = {}
    for path in sources:
        library = pya.Layout()
        library.read(path)
        for cell in library.each_cell():
            drawn.setdefault(cell.name, (library, cell.cell_index()))
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name not in drawn:
            if cell.name.startswith(("VIA", "via")) or "_VIA" in cell.name or cell.name.startswith("M"):
                continue
            missing.append(cell.name)
            continue
        library, index = drawn[cell.name]
        cell.clear()
        cell.copy_tree(library.cell(index))
    if missing:
        print(f"gds: no drawn layout for {sorted(set(missing))[:10]}", file=sys.stderr)
        sys.exit(1)
    layout.write(output_file)


def_file = globals().get("def")
output_file = globals().get("output")
technology_file = globals().get("technology")
if not (def_file and output_file and technology_file):
    print("gds: give def, output and technology with -rd", file=sys.stderr)
    sys.exit(1)
main()
