# ==============================================================
# stream.py  Final DEF to GDS with cell and SRAM layouts
# ==============================================================

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "")
PDK_ROOT = os.environ.get("PDK_ROOT", "")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram")

TECH_TEMPLATE = os.path.join(PLATFORM_DIR, "sg13g2.lyt")
LAYER_MAP = os.path.join(PLATFORM_DIR, "sg13g2.map")
TECH_LEF = os.path.join(PLATFORM_DIR, "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(PLATFORM_DIR, "lef", "sg13g2_stdcell.lef")
CELL_GDS = os.path.join(PLATFORM_DIR, "gds", "sg13g2_stdcell.gds")

SRAM_MACROS = ["RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]

# The SRAM layouts carry empty bit-cell placeholders, as in the platform's GDS_ALLOW_EMPTY
EMPTY_CELLS = r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"

# Placement blockages and regions have no mask layer in the map
KNOWN_WARNINGS = [r"No mapping for purpose '(BLOCKAGE|REGION)'"]

# The kit's deck reads pins from datatype 2 and drawn metal from datatype 0
KIT_PIN_DATATYPE = 2
DRAWN_DATATYPE = 0

DEF_WORDS_AFTER_POINT = {"(", "NEW", "+", ";", "-", "RECT", "VIRTUAL", "MASK"}


def fail(message):
    print(f"stream: ERROR {message}")
    sys.exit(1)


# --------------------------------------------------------------
# DEF via placements
# --------------------------------------------------------------

def def_via_count(def_path):
    count = 0
    section = None
    statement = []
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section:
                statement.extend(words)
                if words[-1] == ";":
                    count += via_count_in(statement)
                    statement = []
    return count


def via_count_in(tokens):
    count = 0
    index = 0
    while index < len(tokens) - 1:
        if tokens[index] == ")":
            after = index + 1
            if tokens[after] == "MASK":
                after += 2
            if after < len(tokens) and tokens[after] not in DEF_WORDS_AFTER_POINT:
                columns, rows = 1, 1
                if after + 4 < len(tokens) and tokens[after + 1] == "DO" and tokens[after + 3] == "BY":
                    columns, rows = int(tokens[after + 2]), int(tokens[after + 4])
                count += columns * rows
        index += 1
    return count


def gds_via_count(top):
    count = 0
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            count += max(instance.na, 1) * max(instance.nb, 1)
    return count


# --------------------------------------------------------------
# Pin datatypes in the platform map
# --------------------------------------------------------------

def map_pin_datatypes(map_path):
    routing = set()
    pins = {}
    with open(map_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            purposes = words[1].split(",")
            if "NET" in purposes:
                routing.add(words[0])
            elif "PIN" in purposes:
                pins[words[0]] = (int(words[2]), int(words[3]))
    return [pins[name] for name in pins if name in routing]


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS with cell and SRAM layouts")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="bahia_cfar")
    parser.add_argument("--log", default=None)
    arguments = parser.parse_args()

    if not FLOW_HOME or not PDK_ROOT:
        fail("FLOW_HOME and PDK_ROOT must name the flow and the kit")
    def_path = os.path.abspath(arguments.def_path)
    out_path = os.path.abspath(arguments.out)
    stem = os.path.splitext(out_path)[0]
    tech_file = stem + ".lyt"
    log_path = os.path.abspath(arguments.log or stem + ".log")
    if not os.path.isfile(def_path):
        fail(f"no DEF at {def_path}")

    # ----------------------------------------------------------
    # Technology file
    # ----------------------------------------------------------

    # KLayout resolves the LEF paths of a .lyt from the DEF's folder, so the
    # file is generated for that folder. A wrong base drops every LEF via with
    # a bare warning.
    sram_lefs = [os.path.join(SRAM_DIR, "lef", name + ".lef") for name in SRAM_MACROS]
    sram_gds = [os.path.join(SRAM_DIR, "gds", name + ".gds") for name in SRAM_MACROS]
    for path in [TECH_TEMPLATE, LAYER_MAP, TECH_LEF, CELL_LEF, CELL_GDS] + sram_lefs + sram_gds:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    subprocess.run([sys.executable, os.path.join(FLOW_HOME, "util", "generate_klayout_tech.py"),
                    "--template", TECH_TEMPLATE,
                    "--output", tech_file,
                    "--lef-files", TECH_LEF, CELL_LEF, *sram_lefs,
                    "--reference-dir", os.path.dirname(def_path),
                    "--map-files", LAYER_MAP], check=True)

    # ----------------------------------------------------------
    # Merge
    # ----------------------------------------------------------

    merged_path = stem + ".raw.gds"
    command = ["klayout", "-zz",
               "-rd", f"design_name={arguments.top}",
               "-rd", f"in_def={def_path}",
               "-rd", "in_files=" + " ".join([CELL_GDS] + sram_gds),
               "-rd", "seal_file=",
               "-rd", f"out_file={merged_path}",
               "-rd", f"tech_file={tech_file}",
               "-rd", f"layer_map={LAYER_MAP}",
               "-r", os.path.join(FLOW_HOME, "util", "def2stream.py")]
    environment = dict(os.environ, GDS_ALLOW_EMPTY=EMPTY_CELLS)
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    print(result.stdout + result.stderr, end="")
    if result.returncode != 0:
        fail(f"def2stream.py exited with {result.returncode}, see {log_path}")

    warnings = [line for line in (result.stdout + result.stderr).splitlines()
                if line.startswith("Warning") and not any(re.search(known, line) for known in KNOWN_WARNINGS)]
    if warnings:
        fail(f"{len(warnings)} reader warnings, first: {warnings[0]}")

    # ----------------------------------------------------------
    # Top cell and vias
    # ----------------------------------------------------------

    layout = db.Layout()
    layout.read(merged_path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.top:
        fail(f"top cells {[cell.name for cell in tops]}, expected {arguments.top}")
    top = tops[0]

    def_vias = def_via_count(def_path)
    gds_vias = gds_via_count(top)
    print(f"stream: vias in DEF {def_vias}, in GDS {gds_vias}")
    if def_vias != gds_vias:
        fail(f"via count differs, DEF {def_vias} against GDS {gds_vias}")

    # ----------------------------------------------------------
    # Pins
    # ----------------------------------------------------------

    # Pin shapes go to the kit's pin datatype, and each must lie on drawn
    # metal, or the deck's Pin rules flag it.
    for layer_number, pin_datatype in sorted(map_pin_datatypes(LAYER_MAP)):
        source = layout.find_layer(layer_number, pin_datatype)
        if source is None:
            continue
        pins = db.Region(top.shapes(source))
        kit_pins = layout.layer(layer_number, KIT_PIN_DATATYPE)
        if pin_datatype != KIT_PIN_DATATYPE:
            top.shapes(kit_pins).insert(pins)
        drawn_layer = layout.layer(layer_number, DRAWN_DATATYPE)
        bare = db.Region(top.shapes(kit_pins)) - db.Region(top.shapes(drawn_layer))
        if not bare.is_empty():
            bare -= db.Region(top.begin_shapes_rec_touching(drawn_layer, bare.bbox()))
        if not bare.is_empty():
            fail(f"{bare.count()} pin shapes on layer {layer_number} lie off drawn metal")
        print(f"stream: layer {layer_number} pins {pins.count()} from datatype {pin_datatype}"
              f" on datatype {KIT_PIN_DATATYPE}, all on drawn metal")

    layout.write(stem + ".part.gds")
    os.replace(stem + ".part.gds", out_path)
    os.remove(merged_path)
    print(f"stream: wrote {out_path}")


if __name__ == "__main__":
    main()
