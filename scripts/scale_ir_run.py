"""Copy the grid files of a sign-off run with every drop and current scaled, so that the worst drop becomes a given share."""

import argparse
import csv
import os
import shutil


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply-v", type=float, default=1.2)
    parser.add_argument("--to-pct", type=float, required=True, help="worst drop of the copy, percent of the supply")
    arguments = parser.parse_args()

    os.makedirs(os.path.join(arguments.out, "ir"), exist_ok=True)
    shutil.copy(os.path.join(arguments.run, "report.json"), arguments.out)
    if os.path.isdir(os.path.join(arguments.run, "bench")):
        shutil.copytree(os.path.join(arguments.run, "bench"), os.path.join(arguments.out, "bench"), dirs_exist_ok=True,
                        ignore=shutil.ignore_patterns("obj"))

    for rail in arguments.rails.split(","):
        ground = rail == arguments.ground
        with open(os.path.join(arguments.run, "ir", f"{rail}.voltage.csv"), newline="") as handle:
            rows = list(csv.reader(handle))
        column = rows[0].index("Voltage")
        drops = [float(row[column]) if ground else arguments.supply_v - float(row[column]) for row in rows[1:] if row]
        factor = arguments.to_pct / 100 * arguments.supply_v / max(drops)
        for row in rows[1:]:
            if row:
                drop = (float(row[column]) if ground else arguments.supply_v - float(row[column])) * factor
                row[column] = f"{drop if ground else arguments.supply_v - drop:.6f}"
        with open(os.path.join(arguments.out, "ir", f"{rail}.voltage.csv"), "w", newline="") as handle:
            csv.writer(handle).writerows(rows)

        with open(os.path.join(arguments.run, "ir", f"{rail}.current.csv"), newline="") as handle:
            rows = list(csv.reader(handle))
        column = rows[0].index("Current")
        for row in rows[1:]:
            if row:
                row[column] = f"{float(row[column]) * factor:.4e}"
        with open(os.path.join(arguments.out, "ir", f"{rail}.current.csv"), "w", newline="") as handle:
            csv.writer(handle).writerows(rows)
        print(f"scale-ir: {rail} drop and current scaled by {factor:.3f} into {arguments.out}")


if __name__ == "__main__":
    main()
