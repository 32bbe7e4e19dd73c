import csv
import os
import sys
import tomllib

SUPPLY_V = 1.2
RAILS = {"VDD": "drop", "VSS": "rise"}
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

if len(sys.argv) != 3:
    sys.exit("usage: ir_drop.py signoff/LEVEL.limits.toml IR_DIR")
limits_path, ir_dir = sys.argv[1:]

with open(limits_path, "rb") as limits_file:
    limit_pct = tomllib.load(limits_file)["limits"]["ir_drop_pct"]

failed = False
for rail, sense in RAILS.items():
    path = os.path.join(ir_dir, f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        print(f"FAIL {rail}: no {path}")
        failed = True
        continue

    # WORST NODE
    # VDD nodes sit below the supply and VSS nodes above ground, so the worst
    # node is the lowest of VDD and the highest of VSS.
    worst = None
    nodes = 0
    with open(path, newline="") as voltages:
        reader = csv.reader(voltages)
        if next(reader, None) != COLUMNS:
            print(f"FAIL {rail}: {path} does not start with the columns {','.join(COLUMNS)}")
            failed = True
            continue
        for number, row in enumerate(reader, start=2):
            try:
                volts = float(row[5])
            except (IndexError, ValueError):
                print(f"FAIL {rail}: {path} line {number} is not a voltage: {','.join(row)}")
                failed = True
                break
            offset = SUPPLY_V - volts if sense == "drop" else volts
            nodes += 1
            if worst is None or offset > worst[0]:
                worst = (offset, row)
        else:
            if worst is None:
                print(f"FAIL {rail}: {path} holds no nodes")
                failed = True
                continue
            offset, row = worst
            pct = 100 * offset / SUPPLY_V
            verdict = "PASS" if pct <= limit_pct else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {rail} {sense} {1000 * offset:.2f} mV ({pct:.3f}% of {SUPPLY_V} V, limit {limit_pct}%) "
                  f"at {row[0]}/{row[1]} {row[2]} ({row[3]}, {row[4]}) over {nodes} nodes")

print(f"ir_drop {ir_dir}: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
