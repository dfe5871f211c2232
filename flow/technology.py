#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

VT_ORDER = ("LVT", "RVT", "SLVT")
VT_TAG = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
# synthesis maps to LVT and SLVT only, so LVT stays the primary flavour; RVT serves later power recovery
SYNTHESIS_VTS = ("LVT", "SLVT")
CORNER_TAG = {"slow": "SS", "typical": "TT", "fast": "FF"}
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MEMORY = "fakeram_256x64"

# cells the layout never uses, with the reason for each group
EXCLUDED = [
    (r".*x1p.*|.*xp.*", "the platform's weak cells, whose narrow pins crowd the first routing layers"),
    (r"DFFHQx4_.*|DFFLQx4_.*", "flip-flops with a true output and no scan twin"),
    (r"DFFL.*|SDFL.*", "falling-edge flip-flops, which no register of the design needs"),
    (r"DHL.*|DLL.*", "latches, which the design does not hold"),
    (r"ICGx.*DC_.*", "clock gates with a built-in driver, which the clock tree sizes instead"),
]

# cells that synthesis leaves to later steps
SYNTHESIS_ONLY = [
    (r"SDF.*", "scan flip-flops, which the scan step swaps in"),
    (r"ICG.*", "clock gates, which the design instantiates itself"),
]

CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L"]
CLOCK_INVERTERS = ["INVx4_ASAP7_75t_L", "INVx8_ASAP7_75t_L", "INVx13_ASAP7_75t_L"]
CLOCK_GATES = r"ICGx.*"
TIE_HIGH = ("TIEHIx1_ASAP7_75t_L", "H")
TIE_LOW = ("TIELOx1_ASAP7_75t_L", "L")
TAP = "TAPCELL_ASAP7_75t_L"
# fillers of each flavour, since a gap takes the implant of its neighbours
FILLER_STEMS = ["DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1", "FILLER", "FILLERxp5"]
HOLD_BUFFER = "BUFx2_ASAP7_75t_L"
SITE = "asap7sc7p5t"


def liberty_files(platform, corner, vts):
    lib_dir = platform / "lib" / "NLDM"
    files = []
    for vt in vts:
        for group in GROUPS:
            pattern = f"asap7sc7p5t_{group}_{vt}_{CORNER_TAG[corner]}_nldm_2*.lib*"
            found = sorted(lib_dir.glob(pattern))
            found = [f for f in found if "250407" not in f.name]
            if len(found) != 1:
                sys.exit(f"technology: expected one file for {pattern}, found {len(found)}")
            files.append(found[0])
    return files


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M)


def lef_macros(path):
    return re.findall(r"^MACRO\s+(\S+)", path.read_text(), re.M)


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def write_list(path, groups):
    lines = []
    for rule, cells in groups:
        lines.append(f"# {rule}")
        lines.extend(cells)
    path.write_text("\n".join(lines) + "\n")


# one cell a line, each group under the rule that chose it; a cell that two rules bar stays under the first
def write_lists(folder, cells, dont_use_rules, fillers):
    folder.mkdir(parents=True, exist_ok=True)
    barred = set()
    groups = []
    for pattern, reason in dont_use_rules:
        hits = [cell for cell in cells if re.fullmatch(pattern, cell) and cell not in barred]
        barred.update(hits)
        groups.append((f"barred, {pattern}: {reason}", hits))
    write_list(folder / "dont_use.txt", groups)
    gates = [cell for cell in cells if re.fullmatch(CLOCK_GATES, cell) and cell not in barred]
    write_list(folder / "clock_cells.txt", [
        (f"clock tree buffers, {CLOCK_BUFFERS[-1]} at the root", CLOCK_BUFFERS),
        ("clock inverters", CLOCK_INVERTERS),
        (f"clock gates, {CLOCK_GATES} less the barred ones", gates),
    ])
    write_list(folder / "tie_cells.txt", [("tie high", [TIE_HIGH[0]]), ("tie low", [TIE_LOW[0]])])
    write_list(folder / "fillers.txt", [
        (f"fill and decap cells of every flavour, {', '.join(FILLER_STEMS)}", fillers),
        ("tap and end cap", [TAP]),
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--vts", default="LVT SLVT RVT")
    parser.add_argument("--lists", help="folder for the cell lists, one cell a line")
    parser.add_argument("output", nargs="?")
    args = parser.parse_args()
    if not args.output and not args.lists:
        parser.error("give an output file, --lists, or both")

    platform = Path(args.platform)
    vts = args.vts.split()
    if vts[0] != "LVT" or any(vt not in VT_ORDER for vt in vts):
        sys.exit(f"technology: LVT comes first, and only {', '.join(VT_ORDER)} are known: {args.vts}")

    libraries = {corner: liberty_files(platform, corner, vts) for corner in CORNER_TAG}
    memory_lib = platform / "lib" / "NLDM" / f"{MEMORY}.lib"
    tech_lef = platform / "lef" / "asap7_tech_1x_201209.lef"
    cell_lefs = [platform / "lef" / f"asap7sc7p5t_28_{VT_TAG[vt]}_1x_220121a.lef" for vt in vts]
    memory_lef = platform / "lef" / f"{MEMORY}.lef"
    for path in [memory_lib, tech_lef, memory_lef, *cell_lefs]:
        if not path.is_file():
            sys.exit(f"technology: missing {path}")

    synthesis_libs = liberty_files(platform, "slow", [vt for vt in vts if vt in SYNTHESIS_VTS])
    cells = sorted({cell for path in libraries["slow"] for cell in liberty_cells(path)})
    physical = sorted({macro for path in cell_lefs for macro in lef_macros(path)})

    def matching(rules):
        chosen = []
        for pattern, _ in rules:
            hits = [cell for cell in cells if re.fullmatch(pattern, cell)]
            if not hits:
                sys.exit(f"technology: the pattern {pattern} matches no cell")
            chosen += hits
        return sorted(set(chosen))

    dont_use = matching(EXCLUDED)
    synthesis_cells = {cell for path in synthesis_libs for cell in liberty_cells(path)}
    dont_use_synthesis = sorted((set(dont_use) | set(matching(SYNTHESIS_ONLY))) & synthesis_cells)

    named = CLOCK_BUFFERS + CLOCK_INVERTERS + [TIE_HIGH[0], TIE_LOW[0], HOLD_BUFFER]
    for cell in named:
        if cell not in cells:
            sys.exit(f"technology: {cell} is not in the slow libraries")
        if cell in dont_use:
            sys.exit(f"technology: {cell} is both named and barred")
    fillers = [f"{stem}_ASAP7_75t_{VT_TAG[vt]}" for vt in vts for stem in FILLER_STEMS]
    for cell in fillers + [TAP]:
        if cell not in physical:
            sys.exit(f"technology: {cell} is not in the cell LEF")
    if MEMORY not in lef_macros(memory_lef):
        sys.exit(f"technology: {memory_lef} does not define {MEMORY}")

    if args.lists:
        write_lists(Path(args.lists), cells, EXCLUDED, fillers)
    if not args.output:
        return

    lines = [f"# written by flow/technology.py from {platform}", ""]
    lines.append(f"set tech(platform) {platform}")
    lines.append(f"set tech(vts) {tcl_list(vts)}")
    lines.append(f"set tech(site) {SITE}")
    lines.append(f"set tech(tech_lef) {tech_lef}")
    lines.append(f"set tech(cell_lefs) {tcl_list(cell_lefs)}")
    lines.append(f"set tech(memory) {MEMORY}")
    lines.append(f"set tech(memory_lef) {memory_lef}")
    lines.append(f"set tech(memory_lib) {memory_lib}")
    for corner, files in libraries.items():
        lines.append(f"set tech(libs,{corner}) {tcl_list(files)}")
    lines.append(f"set tech(libs,synthesis) {tcl_list(synthesis_libs)}")
    lines.append(f"set tech(rc) {platform / 'setRC.tcl'}")
    lines.append(f"set tech(tracks) {platform / 'openRoad' / 'make_tracks.tcl'}")
    lines.append(f"set tech(rcx_rules) {platform / 'rcx_patterns.rules'}")
    lines.append(f"set tech(lyt) {platform / 'KLayout' / 'asap7.lyt'}")
    lines.append(f"set tech(cell_gds) {tcl_list(platform / 'gds' / f'asap7sc7p5t_28_{VT_TAG[vt]}_220121a.gds' for vt in vts)}")
    memory_gds = platform / "gds" / f"{MEMORY}.gds"
    lines.append(f"set tech(memory_gds) {tcl_list([memory_gds] if memory_gds.is_file() else [])}")
    lines.append("")
    for pattern, reason in EXCLUDED:
        lines.append(f"# barred: {reason}")
    lines.append(f"set tech(dont_use) {tcl_list(dont_use)}")
    for pattern, reason in SYNTHESIS_ONLY:
        lines.append(f"# barred in synthesis: {reason}")
    lines.append(f"set tech(dont_use,synthesis) {tcl_list(dont_use_synthesis)}")
    lines.append("")
    lines.append(f"set tech(clock_buffers) {tcl_list(CLOCK_BUFFERS)}")
    lines.append(f"set tech(clock_inverters) {tcl_list(CLOCK_INVERTERS)}")
    lines.append(f"set tech(hold_buffer) {HOLD_BUFFER}")
    lines.append(f"set tech(tie_high) {tcl_list(TIE_HIGH)}")
    lines.append(f"set tech(tie_low) {tcl_list(TIE_LOW)}")
    lines.append(f"set tech(tap) {TAP}")
    lines.append(f"set tech(fillers) {tcl_list(fillers)}")

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
