#!/usr/bin/env python3
"""Changed masks between two GDS files"""

import argparse
import json
import multiprocessing
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor, as_completed
from concurrent.futures.process import BrokenProcessPool
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    sys.exit("changed_masks: this Python has no klayout module, run it with the flow's Python ($PYTHON_EXE)")

METAL = re.compile(r"^(M[1-9]|V[1-8])$")
TAG = "changed_masks"

NOTES = [
    "Texts (labels) are left out of the XOR, because no mask carries them. The pin datatypes are compared on their "
    "shapes, and a layer/datatype that holds only texts (the label datatypes) is listed as texts only.",
    "BOUNDARY (100/0) and the die area (235/0) carry no mask, but they are compared as base layers, because a "
    "change there means that a cell or the outline moved.",
    "A layer/datatype that the platform does not name is compared as a base layer.",
]

# Both layouts, inherited by the forked workers, and each worker's own shape store
BEFORE = None
AFTER = None
STORE = None


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the revision")
    parser.add_argument("--top", default="hge_top", help="top cell, compared flattened")
    parser.add_argument("--out-json", required=True, help="table of layers and the changed masks, JSON")
    parser.add_argument("--out-text", required=True, help="the same as a text table")
    parser.add_argument("--platform", default=None,
                        help="platform folder with KLayout/asap7.lyt (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes, one thread each")
    return parser.parse_args()


def fail(message):
    sys.exit(f"{TAG}: FAIL, {message}")


def layer_names(platform):
    """{(layer, datatype): name} from the platform's KLayout technology and layer properties"""
    technology_file = platform / "KLayout" / "asap7.lyt"
    if not technology_file.is_file():
        fail(f"{technology_file} is missing, so the layers cannot be named")
    technology = ElementTree.parse(technology_file).getroot()
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        fail(f"{technology_file} names no layer properties file")
    properties_file = technology_file.parent / properties_name.strip()
    if not properties_file.is_file():
        fail(f"{properties_file} is missing, so the layers cannot be named")

    # Layer properties, whose names read "19 / 0 M1 drawing"
    names = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    # Layer map of the DEF reader, for the layers that the properties leave out (DIEAREA 235/0)
    for layer_map in technology.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name.replace(".", " ").replace("LABEL", "label")
                             .replace("PIN", "pin"))
    if not names:
        fail(f"{properties_file} and {technology_file} name no layer")
    return names


def mask_of(name):
    return re.split(r"[\s.]", name, maxsplit=1)[0] if name else ""


def read_layout(role, path, top_name):
    path = Path(path)
    if not path.is_file():
        fail(f"{role} GDS {path} is missing")
    start = time.monotonic()
    print(f"{TAG}: reading {role} {path} ({path.stat().st_size / 1e6:.1f} MB)", flush=True)
    # Leave out the net and instance names, which the XOR does not use and which make the read several times slower
    options = db.LoadLayoutOptions()
    options.properties_enabled = False
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        fail(f"cannot read {role} {path} as GDS: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{role} {path} has no cell {top_name}")
    print(f"{TAG}: read {role} in {time.monotonic() - start:.1f} s, {layout.cells()} cells", flush=True)
    return layout, top


def start_worker():
    global STORE
    STORE = db.DeepShapeStore()
    STORE.threads = 1


def holds_texts(layout, index):
    return any(not cell.shapes(index).is_empty() for cell in layout.each_cell())


def compare(key):
    """XOR of one layer/datatype over the flattened top cells, worked in the hierarchy"""
    start = time.monotonic()
    try:
        regions = []
        for layout, top in (BEFORE, AFTER):
            index = layout.find_layer(db.LayerInfo(*key))
            regions.append(db.Region(top.begin_shapes_rec(index), STORE))
        if all(region.hier_count() == 0 for region in regions):
            texts = any(holds_texts(layout, layout.find_layer(db.LayerInfo(*key))) for layout, _ in (BEFORE, AFTER))
            return key, "texts only" if texts else "empty", 0, 0.0, time.monotonic() - start, None
        # Merge the result, whose polygons the hierarchy can leave split
        difference = (regions[0] ^ regions[1]).merged()
        count = difference.count()
        area = difference.area() * BEFORE[0].dbu ** 2
        return key, "changed" if count else "same", count, area, time.monotonic() - start, None
    except RuntimeError as error:
        return key, "error", 0, 0.0, time.monotonic() - start, str(error).splitlines()[0]


def table_lines(arguments, rows, changed_masks, refused):
    lines = [
        f"Changed masks of {arguments.top}",
        f"before: {arguments.before}",
        f"after:  {arguments.after}",
        "",
        f"{'layer':<18} {'gds':>7}  {'class':<5}  {'result':<10} {'polygons':>9} {'area um2':>12}",
    ]
    for row in rows:
        gds = f"{row['layer']}/{row['datatype']}"
        lines.append(f"{row['name']:<18} {gds:>7}  {row['class']:<5}  {row['result']:<10} {row['polygons']:>9} "
                     f"{row['area_um2']:>12.4f}")
    if refused:
        listed = "not listed, because the comparison failed"
    else:
        listed = ", ".join(changed_masks) if changed_masks else "none"
    lines += ["", f"changed masks: {listed}", ""]
    lines += [f"note: {note}" for note in NOTES]
    return lines


def main():
    global BEFORE, AFTER
    arguments = parse_arguments()
    started = time.monotonic()
    out_json = Path(arguments.out_json)
    out_text = Path(arguments.out_text)

    # Drop an earlier list, so that a failed run leaves none behind
    for path in (out_json, out_text):
        path.unlink(missing_ok=True)

    # Name the layers
    platform = arguments.platform or (os.environ.get("FLOW_HOME") and Path(os.environ["FLOW_HOME"]) / "platforms/asap7")
    if not platform:
        fail("no --platform and no FLOW_HOME, so the layers cannot be named")
    names = layer_names(Path(platform))

    # Read both layouts
    BEFORE = read_layout("before", arguments.before, arguments.top)
    AFTER = read_layout("after", arguments.after, arguments.top)
    if abs(BEFORE[0].dbu - AFTER[0].dbu) > 1e-12:
        fail(f"database units differ, {BEFORE[0].dbu} um before and {AFTER[0].dbu} um after")

    # Give both layouts every layer/datatype of either, then settle them before the workers share them
    keys = set()
    for layout, _ in (BEFORE, AFTER):
        keys.update((layout.get_info(index).layer, layout.get_info(index).datatype)
                    for index in layout.layer_indexes())
    keys = sorted(keys)
    for layout, _ in (BEFORE, AFTER):
        for key in keys:
            layout.layer(db.LayerInfo(*key))
        layout.update()

    # XOR each layer/datatype. The deep XOR of a layer keeps to one core whatever the store's thread count, so the
    # layers are shared out over forked workers, which inherit both layouts instead of reading them again.
    print(f"{TAG}: comparing {len(keys)} layer/datatypes of {arguments.top} with {arguments.jobs} workers", flush=True)
    results = {}
    context = multiprocessing.get_context("fork")
    try:
        with ProcessPoolExecutor(arguments.jobs, mp_context=context, initializer=start_worker) as pool:
            for done, future in enumerate(as_completed([pool.submit(compare, key) for key in keys]), 1):
                key, result, count, area, seconds, error = future.result()
                name = names.get(key, "unnamed")
                detail = f"{count} polygons, {area:.4f} um2" if result in ("same", "changed") else error or ""
                print(f"{TAG}: [{done:>2}/{len(keys)}] {name} {key[0]}/{key[1]}: {result}"
                      f"{', ' + detail if detail else ''} ({seconds:.1f} s)", flush=True)
                results[key] = (result, count, area, error)
    except BrokenProcessPool:
        fail("a worker died before its layer was compared (out of memory?), so no mask list is written")

    # Class every layer/datatype
    rows = []
    for key in keys:
        result, count, area, error = results[key]
        name = names.get(key, "unnamed")
        rows.append({
            "layer": key[0],
            "datatype": key[1],
            "name": name,
            "mask": mask_of(names.get(key)),
            "class": "metal" if METAL.match(mask_of(names.get(key))) else "base",
            "result": result,
            "polygons": count,
            "area_um2": round(area, 6),
        })
    errors = [f"{row['name']} {row['layer']}/{row['datatype']}: {results[(row['layer'], row['datatype'])][3]}"
              for row in rows if row["result"] == "error"]
    base_changed = [row for row in rows if row["class"] == "base" and row["result"] == "changed"]
    changed_masks = []
    for row in rows:
        if row["class"] == "metal" and row["result"] == "changed" and row["mask"] not in changed_masks:
            changed_masks.append(row["mask"])
    lines = table_lines(arguments, rows, changed_masks, bool(errors or base_changed))
    print("\n".join(lines), flush=True)

    # Time and memory of the run
    peak = max(resource.getrusage(who).ru_maxrss for who in (resource.RUSAGE_SELF, resource.RUSAGE_CHILDREN))
    print(f"{TAG}: {time.monotonic() - started:.1f} s, largest process {peak / 1024:.0f} MB", flush=True)

    # Refuse the list when a layer could not be compared or a base layer changed
    for error in errors:
        print(f"{TAG}: could not compare {error}")
    for row in base_changed:
        print(f"base layer changed: {row['name']} {row['layer']}/{row['datatype']}, {row['polygons']} polygons, "
              f"{row['area_um2']:.4f} um2")
    if errors:
        fail(f"{len(errors)} layer/datatypes could not be compared, so no mask list is written")
    if base_changed:
        fail(f"{len(base_changed)} base layer/datatypes changed, so the revision is not metal-only and no mask list "
             "is written")

    # Write the list
    for path in (out_json, out_text):
        path.parent.mkdir(parents=True, exist_ok=True)
    out_text.write_text("\n".join(lines) + "\n")
    out_json.write_text(json.dumps({
        "top": arguments.top,
        "before": str(arguments.before),
        "after": str(arguments.after),
        "changed_masks": changed_masks,
        "layers": rows,
        "notes": NOTES,
    }, indent=1) + "\n")
    print(f"{TAG}: PASS, {len(changed_masks)} changed masks ({', '.join(changed_masks) or 'none'}), "
          f"list in {out_text} and {out_json}", flush=True)


if __name__ == "__main__":
    main()
