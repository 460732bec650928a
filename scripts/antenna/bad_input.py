import os
import sys

import klayout.db as kdb

MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MACRO_PIN = "A_BIST_CLK"
DIODE_CELL = "sg13g2_antennanp"
DIODE_PIN = "A"
TOP = "hilsa_zb"

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL2_PIN = (10, 2)

WIRE_WIDTH = 0.2
WIRE_LENGTH = 300.0
VIA_SIZE = 0.19
VIA_ENCLOSURE = 0.05


def fail(message):
    print(f"antenna probe: {message}")
    sys.exit(1)


def lef_pin_rects(path, macro, pin):
    rects = []
    in_macro = in_pin = False
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                in_macro = True
            elif in_macro and words[:2] == ["END", macro]:
                break
            elif in_macro and words[:2] == ["PIN", pin]:
                in_pin = True
            elif in_pin and words[:2] == ["END", pin]:
                in_pin = False
            elif in_pin and words[0] == "LAYER":
                layer = words[1]
            elif in_pin and words[0] == "RECT":
                rects.append((layer, kdb.DBox(*[float(word) for word in words[1:5]])))
    if not rects:
        fail(f"no shapes of pin {pin} of {macro} in {path}")
    return rects


def read_cell(layout, path, name):
    library = kdb.Layout()
    library.read(path)
    source = library.cell(name)
    if source is None:
        fail(f"no cell {name} in {path}")
    cell = layout.create_cell(name)
    cell.copy_tree(source)
    return cell


def main(out_dir):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    macro_gds = os.path.join(kit, "sg13g2_sram", "gds", MACRO + ".gds")
    macro_lef = os.path.join(kit, "sg13g2_sram", "lef", MACRO + ".lef")
    cell_gds = os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
    cell_lef = os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    for path in (macro_gds, macro_lef, cell_gds, cell_lef):
        if not os.path.isfile(path):
            fail(f"kit file {path} is missing")

    # macro pin from the LEF, checked against the pin shapes of the GDS
    pin = [box for layer, box in lef_pin_rects(macro_lef, MACRO, MACRO_PIN) if layer == "Metal2"]
    if len(pin) != 1:
        fail(f"pin {MACRO_PIN} of {MACRO} has {len(pin)} Metal2 rectangles in its LEF, expected one")
    pin = pin[0]
    macro_layout = kdb.Layout()
    macro_layout.read(macro_gds)
    macro_cell = macro_layout.cell(MACRO)
    pin_layer = macro_layout.find_layer(*METAL2_PIN)
    if macro_cell is None or pin_layer is None:
        fail(f"{macro_gds} has no cell {MACRO} or no Metal2 pin shapes")
    pin_shapes = kdb.Region(macro_cell.begin_shapes_rec(pin_layer)).interacting(
        kdb.Region(pin.to_itype(macro_layout.dbu))
    )
    if pin_shapes.is_empty():
        fail(f"pin {MACRO_PIN} of the LEF, {pin}, has no pin shape in {macro_gds}")

    # Via1 on the diode pin, in the first Metal1 rectangle wide enough for its enclosure
    pad = VIA_SIZE + 2 * VIA_ENCLOSURE
    diode_pin = [
        box for layer, box in lef_pin_rects(cell_lef, DIODE_CELL, DIODE_PIN)
        if layer == "Metal1" and box.width() >= pad and box.height() >= pad
    ]
    if not diode_pin:
        fail(f"pin {DIODE_PIN} of {DIODE_CELL} has no Metal1 rectangle that holds a Via1")
    via_centre = diode_pin[0].center()

    # wire from the pin down and away from the macro, its end over the diode via
    centre_x = pin.center().x
    wire = kdb.DBox(centre_x - WIRE_WIDTH / 2, pin.top - WIRE_LENGTH, centre_x + WIRE_WIDTH / 2, pin.top)
    via = kdb.DBox(
        centre_x - VIA_SIZE / 2, wire.bottom + VIA_ENCLOSURE,
        centre_x + VIA_SIZE / 2, wire.bottom + VIA_ENCLOSURE + VIA_SIZE,
    )
    diode_origin = via.center() - via_centre

    os.makedirs(out_dir, exist_ok=True)
    for name, with_diode in (("bad", False), ("good", True)):
        layout = kdb.Layout()
        layout.dbu = macro_layout.dbu
        top = layout.create_cell(TOP)
        macro = read_cell(layout, macro_gds, MACRO)
        top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans()))
        top.shapes(layout.layer(*METAL2)).insert(wire)
        if with_diode:
            diode = read_cell(layout, cell_gds, DIODE_CELL)
            top.insert(kdb.DCellInstArray(diode.cell_index(), kdb.DTrans(diode_origin)))
            top.shapes(layout.layer(*VIA1)).insert(via)
        path = os.path.join(out_dir, f"{name}.gds")
        layout.write(path)
        print(
            f"antenna probe: {path}: {MACRO} pin {MACRO_PIN} with a Metal2 wire of "
            f"{wire.width():.2f} by {wire.height():.2f} um"
            + (f", {DIODE_CELL} on it through a Via1 at ({via.center().x:.3f}, {via.center().y:.3f})" if with_diode else "")
        )


# klayout -b -r passes the folder as -rd out=DIR, a plain python as its argument
if "out" in globals():
    main(globals()["out"])
elif len(sys.argv) == 2:
    main(sys.argv[1])
else:
    fail("give the output folder: klayout -b -r bad_input.py -rd out=DIR, or bad_input.py DIR")
