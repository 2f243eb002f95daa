"""Standard-cell power of a sign-off run, from its per-instance power table"""
import argparse
import csv

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="power/instances.tsv of sign-off runs")
arguments = parser.parse_args()

# Sum the standard cells apart from the SRAMs, and the spare cells among them
for path in arguments.tables:
    cells = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    macros = 0.0
    spares = 0.0
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("fakeram"):
                macros += float(row["total_w"])
                continue
            for kind in cells:
                cells[kind] += float(row[f"{kind}_w"])
            if row["instance"].startswith("spare_"):
                spares += float(row["total_w"])
    total = sum(cells.values())
    print(f"{path}: standard cells {total * 1e3:.4f} mW (internal {cells['internal'] * 1e3:.4f}, switching "
          f"{cells['switching'] * 1e3:.4f}, leakage {cells['leakage'] * 1e3:.4f}), spare cells {spares * 1e3:.4f} mW, "
          f"SRAM views {macros * 1e3:.4f} mW")
