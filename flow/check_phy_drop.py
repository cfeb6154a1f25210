import argparse
import csv
import pathlib
import sys

# typical corner, where sign-off solves the static drop
SUPPLY_VOLTS = 0.70
LIMIT_PCT = 1.5
PHY = "u_phy"


def phy_drops(folder, net, spoil_volts):
    path = folder / f"{net}.voltage.csv"
    if not path.is_file():
        sys.exit(f"FAIL       phy_drop               {path} is missing; run the sign-off ir check first")
    rail = SUPPLY_VOLTS if net == "VDD" else 0.0
    drops = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["Instance"].replace("\\", "") != PHY:
                continue
            volts = float(row["Voltage"])
            if net == "VDD":
                volts -= spoil_volts
            drops.append((abs(volts - rail), float(row["X location"]), float(row["Y location"])))
    if not drops:
        sys.exit(f"FAIL       phy_drop               no row for {PHY} in {path}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="the sign-off run's ir folder")
    parser.add_argument("--spoil-mv", type=float, default=0.0, help="lower the PHY's VDD pins by this much")
    args = parser.parse_args()

    failures = 0
    for net in ("VDD", "VSS"):
        drops = phy_drops(args.folder, net, args.spoil_mv / 1000)
        worst, x, y = max(drops)
        share = 100 * worst / SUPPLY_VOLTS
        passed = share <= LIMIT_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL':10} phy_drop_{net:13} {1000 * worst:.2f} mV, {share:.3f} % of "
              f"{SUPPLY_VOLTS:.2f} V at ({x:g}, {y:g}) over {len(drops)} pin nodes (at most {LIMIT_PCT} %)")
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
