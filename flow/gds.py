import re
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
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", open(def_file).read().split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0], re.M))
    vias = {cell.name for cell in layout.each_cell()} - masters - {top.name}

    # every cell of the DEF takes its drawn layout from the kit's GDS in place of its LEF view
    sources = technology["cell_gds"] + technology["memory_gds"]
    drawn = {}
    for path in sources:
        library = pya.Layout()
        library.read(path)
        for cell in library.each_cell():
            drawn.setdefault(cell.name, (library, cell.cell_index()))
    # the kit draws no memory: its cell stays empty, as the kit's own flow leaves it
    memory = technology["memory"][0]
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name in vias:
            continue
        if cell.name not in drawn:
            if cell.name == memory:
                cell.clear()
                print(f"gds: {memory} has no drawn layout in the kit and stays empty")
            else:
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
