# LAYER RC FROM SIGN-OFF'S EXTRACTION
# Run as 'openroad -python -no_splash -exit flow/layer_rc.py ODB SPEF_DIR
# OUT.tcl SCENE...'. The platform's wire figures, which the global
# route's estimate reads, give Metal5 0.086 fF/um and Metal2 2.5 ohm/um, and
# vias 2 ohm. Sign-off's extraction of the routed top reads about twice that
# capacitance on Metal5, a fifth of that resistance on Metal2, 20 ohm a via
# and 1.12 times the typical capacitance at the slow corner (0.88 at the
# fast). This fits each routing layer's capacitance and resistance per micron,
# and one via resistance, to the routed database's wires and the total
# capacitance and resistance that sign-off's extraction gives each signal net,
# by least squares, for each scene's corner, and prints them as set_layer_rc
# commands into OUT.tcl. A scene takes the extraction whose file name starts with the
# scene's first word (slow, fast).
import collections
import glob
import os
import sys

import odb
from openroad import Design, Tech

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
VIAS = ("Via1", "Via2", "Via3", "Via4")
# Nets shorter than this are mostly pin and via; they say little of a layer.
MIN_LENGTH_UM = 20.0

if len(sys.argv) < 5:
    sys.exit("usage: layer_rc.py ODB SPEF_DIR OUT.tcl SCENE...")
odb_path, spef_dir, out_path, scenes = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]


def log(text):
    print(f"layer_rc.py: {text}")


# ROUTED WIRES
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
routes = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    lengths = collections.Counter()
    vias = 0
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        start = path.point
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                vias += 1
            else:
                end = shape.point
                lengths[shape.shape.getTechLayer().getName()] += \
                    (abs(end.getX() - start.getX()) + abs(end.getY() - start.getY())) / dbu
            start = shape.point
    if sum(lengths.values()) >= MIN_LENGTH_UM:
        routes[net.getName().replace("\\", "")] = ([lengths[layer] for layer in LAYERS], vias)
if not routes:
    sys.exit(f"layer_rc.py: no routed signal net in {odb_path}")


# EXTRACTION
# Each net's total capacitance (the D_NET line, in C_UNIT) and the sum of its
# resistors (R_UNIT).
def read_spef(path):
    names = {}
    nets = {}
    units = {"C": None, "R": None}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}.get(unit)
                if scale is None:
                    sys.exit(f"layer_rc.py: unknown unit {unit} in {path}")
                units[line[1]] = float(value) * scale
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(total) * units["C"], 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                if section == "names" and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                elif section == "names":
                    section = None
                elif section == "res" or line.startswith("*END") or line.startswith("*CAP"):
                    section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"layer_rc.py: unparsed resistor line in {path}: {line.strip()}")
                nets[net][1] += float(fields[3]) * units["R"]
    if units["C"] is None or units["R"] is None or not nets:
        sys.exit(f"layer_rc.py: no units or nets in {path}")
    return nets


# LEAST SQUARES
def solve(rows, values):
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(matrix[r][col]))
        if abs(matrix[pivot][col]) < 1e-12:
            sys.exit("layer_rc.py: the nets do not determine every layer")
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        vector[col], vector[pivot] = vector[pivot], vector[col]
        for r in range(size):
            if r != col:
                factor = matrix[r][col] / matrix[col][col]
                matrix[r] = [a - factor * b for a, b in zip(matrix[r], matrix[col])]
                vector[r] -= factor * vector[col]
    return [vector[i] / matrix[i][i] for i in range(size)]


def median_error(rows, values, fit):
    errors = sorted(abs(sum(a * b for a, b in zip(row, fit)) - value) / value
                    for row, value in zip(rows, values) if value > 0)
    return errors[len(errors) // 2]


fits = {}
commands = []
for scene in scenes:
    corner = scene.split("_")[0]
    if corner not in fits:
        files = glob.glob(os.path.join(spef_dir, f"{corner}_*.spef"))
        if len(files) != 1:
            sys.exit(f"layer_rc.py: not one extraction for {corner} in {spef_dir}")
        nets = read_spef(files[0])
        common = [name for name in routes if name in nets]
        if len(common) < 0.9 * len(routes):
            sys.exit(f"layer_rc.py: {files[0]} holds {len(common)} of {len(routes)} routed nets")
        cap_rows = [routes[name][0] for name in common]
        caps = [nets[name][0] for name in common]
        res_rows = [routes[name][0] + [routes[name][1]] for name in common]
        ress = [nets[name][1] for name in common]
        cap_fit = solve(cap_rows, caps)
        res_fit = solve(res_rows, ress)
        if min(cap_fit) <= 0 or min(res_fit) <= 0:
            sys.exit(f"layer_rc.py: a fitted figure is not positive: {cap_fit} {res_fit}")
        log(f"{os.path.basename(files[0])}: {len(common)} nets; pF/um "
            + " ".join(f"{layer} {value:.4e}" for layer, value in zip(LAYERS, cap_fit))
            + f" (median error {median_error(cap_rows, caps, cap_fit):.1%}); ohm/um "
            + " ".join(f"{layer} {value:.4f}" for layer, value in zip(LAYERS, res_fit))
            + f", via {res_fit[-1]:.2f} ohm (median error {median_error(res_rows, ress, res_fit):.1%})")
        fits[corner] = (cap_fit, res_fit)
    cap_fit, res_fit = fits[corner]
    # set_layer_rc takes the Liberty units: kilo-ohm and picofarad.
    for layer, cap, res in zip(LAYERS, cap_fit, res_fit):
        commands.append(f"set_layer_rc -corner {scene} -layer {layer} -resistance {res / 1e3:.6e} -capacitance {cap:.6e}")
    for via in VIAS:
        commands.append(f"set_layer_rc -corner {scene} -via {via} -resistance {res_fit[-1] / 1e3:.6e}")
with open(out_path, "w") as out:
    out.write(f"# Generated by flow/layer_rc.py from {odb_path} and {spef_dir}\n")
    out.write("\n".join(commands) + "\n")
log(f"{len(commands)} commands in {out_path}")
