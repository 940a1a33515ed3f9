"""Write small GDS cases for the tip spacing check (scripts/short_edges.sh).

Generated at run time: klayout -b -r make_cases.py -rd out=OUTPUT_FOLDER
writes one GDS per case and cases.txt, which names each case with the rule it must break ('none'
for the clean case, 'empty' for the layout without M2). Shapes are in nm on the metal layers of the
platform's layer map (M1 19/0, M2 20/0, M3 30/0), with 0.25 nm units.
"""

import os

import pya as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}


def box(x1, y1, x2, y2):
    """A box given in nm, in database units of 0.25 nm."""
    return db.Box(int(x1 * 4), int(y1 * 4), int(x2 * 4), int(y2 * 4))


# Each case: (name, layer, rule it breaks or None, boxes in nm)
# Vertical lines are 18 nm wide; a tip is then an 18 nm edge (under 24 nm).
# The check fails a layout with a layer of M1 to M3 empty, so every case
# also holds one lone line on each of the three layers, far from the rest.
CASES = [
    # Clean: tips 31 nm apart, sides 18 nm apart, a tip 25 nm from a side,
    # 30 nm tips 27 nm apart, and a 30 nm tip 31 nm from an 18 nm tip
    ("clean", "M1", None, [
        box(0, 0, 18, 200), box(0, 231, 18, 431),
        box(36, 0, 54, 431),
        box(200, 0, 218, 200), box(243, 100, 443, 118),
        box(600, 0, 630, 200), box(600, 227, 630, 427),
        box(800, 0, 830, 200), box(806, 231, 824, 431),
    ]),
    # S.4: two 18 nm tips 27 nm apart
    ("tip_to_tip", "M1", "M1.S.4", [box(0, 0, 18, 200), box(0, 227, 18, 427)]),
    # S.4 on M2, where the lines run east and west
    ("tip_to_tip_m2", "M2", "M2.S.4", [box(0, 0, 200, 18), box(228, 0, 428, 18)]),
    # S.2: an 18 nm tip 22 nm from the side of a long line
    ("tip_to_side", "M3", "M3.S.2", [box(0, 0, 18, 200), box(-100, 222, 118, 240)]),
    # S.3: two 30 nm tips 26 nm apart
    ("mid_to_mid", "M1", "M1.S.3", [box(0, 0, 30, 200), box(0, 226, 30, 426)]),
    # S.5: a 30 nm tip 29 nm from an 18 nm tip
    ("mid_to_short", "M1", "M1.S.5", [box(0, 0, 30, 200), box(6, 229, 24, 429)]),
    # S.1: two long sides 17 nm apart
    ("side_to_side", "M2", "M2.S.1", [box(0, 0, 200, 18), box(0, 35, 200, 53)]),
    # A line's tip that meets a pin's leg across a gap, as where a wire stops
    # short of an L-shaped pin: S.4 between the 18 nm tip and the leg's end
    ("tip_to_leg_end", "M1", "M1.S.4", [
        box(0, 0, 18, 100), box(0, 100, 60, 118),
        box(88, 100, 300, 118),
    ]),
    # A layout without M2, which the check must refuse rather than pass
    ("no_m2", "M1", "empty", [box(0, 0, 18, 200)]),
]


def main():
    out = globals().get("out")
    if not out:
        raise SystemExit("make_cases: no -rd out=FOLDER")
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "cases.txt"), "w") as listing:
        for name, layer, rule, boxes in CASES:
            layout = db.Layout()
            layout.dbu = 0.00025
            top = layout.create_cell("case")
            index = layout.layer(*LAYERS[layer])
            for shape in boxes:
                top.shapes(index).insert(shape)
            for other, numbers in LAYERS.items():
                if rule == "empty" and other == "M2":
                    continue
                top.shapes(layout.layer(*numbers)).insert(box(5000, 5000, 5018, 5200))
            layout.write(os.path.join(out, name + ".gds"))
            listing.write(f"{name} {rule or 'none'}\n")


main()
