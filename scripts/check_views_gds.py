# ==============================================================================
# check_views_gds.py  --  hand-off LEF pins against the GDS
# ==============================================================================

import re
import sys
import time

import klayout.db as db

start = time.time()
failures = 0
items = 0


def verdict(passed, item, value):
    global failures, items
    items += 1
    failures += 0 if passed else 1
    print(f"{'pass' if passed else 'FAIL':4}  {item:40} {value:9.1f} {0.0:9.1f}")


def note(text):
    print(f"      {text}")


def finish(message=""):
    note(f"run time {time.time() - start:.0f} s")
    if message:
        print(f"error: {message}")
    elif items == 0:
        print("error: no item was checked")
    if message or items == 0:
        print("check_views_gds FAIL")
        sys.exit(2)
    print(f"check_views_gds {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef_macro(path, name, scale):
    """Size and pin rectangles of one macro, in units of 1/scale um."""
    size = None
    pins = {}
    inside = False
    section = ""
    pin = layer = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if not inside:
                inside = key == "MACRO" and len(words) > 1 and words[1] == name
                continue
            if key == "SIZE":
                size = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif key == "PIN":
                section, pin = "pin", words[1]
                pins[pin] = []
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and section == "pin":
                box = tuple(round(float(value) * scale) for value in words[1:5])
                pins[pin].append((layer,) + box)
            elif key == "POLYGON" and section == "pin":
                raise ValueError(f"LEF pin {pin} has a polygon, which this check does not compare")
            elif key == "END":
                ended = words[1] if len(words) > 1 else ""
                if ended == name:
                    if size is None:
                        raise ValueError(f"LEF {path} has no SIZE for {name}")
                    return size, pins
                if (section == "pin" and ended == pin) or (section == "obs" and not ended):
                    section = ""
    raise ValueError(f"LEF {path} has no complete MACRO {name}")


# ------------------------------------------------------------------------------
# GDS layers of the flow's stream-out
# ------------------------------------------------------------------------------

def layer_map(path):
    """Pin, label and outline layers from the kit's LEF/DEF layer map."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not found:
        raise ValueError(f"{path} has no LEF/DEF layer map")
    layers = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", found.group(1)):
        layers[name] = (int(layer), int(datatype))
    if "DIEAREA" not in layers:
        raise ValueError(f"{path} maps no DIEAREA layer")
    return layers


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(level, lef_path, gds_path, tech_path):
    layers = layer_map(tech_path)
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(level)
    if top is None:
        raise ValueError(f"{gds_path} has no cell {level}")
    scale = 1.0 / layout.dbu
    size, pins = read_lef_macro(lef_path, level, scale)
    if not pins:
        raise ValueError(f"LEF {lef_path} has no PIN")

    # Outline
    outline = top.bbox_per_layer(layout.layer(*layers["DIEAREA"]))
    if outline.empty():
        raise ValueError(f"{gds_path} has no outline on layer {layers['DIEAREA']}")
    difference = max(abs(outline.left), abs(outline.bottom),
                     abs(outline.right - size[0]), abs(outline.top - size[1]))
    verdict(difference == 0, "LEF size against GDS outline (nm)", difference * layout.dbu * 1000.0)

    # Pin shapes and labels on the top cell's pin and label datatypes
    shapes = {}
    labels = {}
    for key, (number, datatype) in layers.items():
        if key.endswith(".PIN"):
            index = layout.find_layer(number, datatype)
            name = key[:-4]
            shapes[name] = set()
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()):
                        box = shape.bbox()
                        shapes[name].add((name, box.left, box.bottom, box.right, box.top))
                    else:
                        shapes[name].add((name, "polygon", shape.bbox().to_s()))
        elif key.endswith(".LABEL"):
            index = layout.find_layer(number, datatype)
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        labels.setdefault(shape.text_string, []).append((key[:-6], shape.text_pos))

    moved = unlabelled = 0
    used = set()
    rectangles = 0
    for pin, rects in sorted(pins.items()):
        rectangles += len(rects)
        absent = [rect for rect in rects if rect not in shapes.get(rect[0], set())]
        used.update(rects)
        if absent:
            moved += 1
            note(f"{pin}: LEF {absent[0]} has no pin shape in the GDS")
        inside = [
            (layer, point) for layer, point in labels.get(pin, [])
            if any(rect[0] == layer and rect[1] <= point.x <= rect[3] and rect[2] <= point.y <= rect[4]
                   for rect in rects)
        ]
        if not inside:
            unlabelled += 1
            note(f"{pin}: no label on its pin shapes in the GDS")
    extra = [shape for layer in shapes.values() for shape in layer if shape not in used]
    strangers = [text for text in labels if text not in pins]
    for shape in extra[:5]:
        note(f"GDS pin shape {shape} is in no LEF pin")
    for text in strangers[:5]:
        note(f"GDS label {text} is no LEF pin")
    note(f"{len(pins)} LEF pins with {rectangles} rectangles, "
         f"{sum(len(layer) for layer in shapes.values())} GDS pin shapes, {len(labels)} labelled names")
    verdict(moved == 0, "LEF pins without GDS pin shapes", moved)
    verdict(unlabelled == 0, "LEF pins without GDS label", unlabelled)
    verdict(not extra, "GDS pin shapes in no LEF pin", len(extra))
    verdict(not strangers, "GDS labels of no LEF pin", len(strangers))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: check_views_gds.py LEVEL LEF GDS TECHNOLOGY")
    level, lef_path, gds_path, tech_path = sys.argv[1:]
    print(f"check_views_gds: {level}")
    try:
        check(level, lef_path, gds_path, tech_path)
    except (OSError, ValueError, RuntimeError) as error:
        finish(str(error))
    finish()
