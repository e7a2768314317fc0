# GDS merge

import os
import re
import sys

import klayout.db as db

env = os.environ
name = env["DESIGN_NAME"]
final = env["FINAL_DIR"]
def_file = os.path.join(final, name + ".def")
gds_file = os.path.join(final, name + ".gds")


def stage(label, value):
    print(f"[stage] {label} {value}", flush=True)


# Read the DEF with the platform's layer map and every LEF named in full.
# The technology file gives its LEF paths relative to the DEF's folder, and
# a DEF read from elsewhere would silently lose its vias.
technology = db.Technology()
technology.load(env["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [env["TECH_LEF"], env["SC_LEF"]] + env["ADDITIONAL_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.produce_pins = True
lefdef.pins_datatype = int(env["GDS_PIN_DATATYPE"])
lefdef.produce_labels = True
print(f"reading {def_file}", flush=True)
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(name)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {name}")

# Empty the cells that came from LEF, keeping the vias, so the kit's GDS
# fills them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in env["GDS_FILES"].split():
    print(f"merging {path}", flush=True)
    layout.read(path)

# Keep the top cell's tree alone, with every cell as an instance
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(name)
merged_top.copy_tree(top)

errors = 0
allow_empty = re.compile(env.get("GDS_ALLOW_EMPTY", "^$"))
empty = []
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            empty.append(cell.name)
        else:
            print(f"gds: cell {cell.name} has no layout in the kit's GDS", flush=True)
            errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere", flush=True)
        errors += 1
stage("gds_black_boxes", " ".join(sorted(empty)) or "none")

# Check that every port has a pin shape on the pin datatype and a label
datatype = int(env["GDS_PIN_DATATYPE"])
pin_shapes = 0
labels = set()
for index in merged.layer_indexes():
    shapes = merged_top.shapes(index)
    if merged.get_info(index).datatype == datatype:
        pin_shapes += shapes.size()
    for shape in shapes.each(db.Shapes.STexts):
        labels.add(shape.text_string.replace("\\", ""))
ports = set()
with open(def_file) as stream:
    in_pins = False
    for line in stream:
        if line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and line.lstrip().startswith("- "):
            ports.add(line.split()[1].replace("\\", ""))
stage("gds_pin_shapes", pin_shapes)
missing = sorted(ports - labels)
if pin_shapes == 0:
    print(f"gds: no pin shapes on datatype {datatype}", flush=True)
    errors += 1
if missing:
    print(f"gds: {len(missing)} of {len(ports)} ports have no label, such as {missing[:5]}", flush=True)
    errors += 1

# Write zeros into the library and cell dates instead of the time of the run,
# so that the same DEF always gives the same file and checksum
write_options = db.SaveLayoutOptions()
write_options.gds2_write_timestamps = False
merged.write(gds_file, write_options)
stage("gds_file", f"{gds_file} ({os.path.getsize(gds_file)} bytes, {merged.cells()} cells)")
if errors:
    sys.exit(f"gds: {errors} errors")
