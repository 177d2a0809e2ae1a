"""Worst static drop at each SRAM macro in the voltage files of sram_grid_probe.tcl.

Usage: sram_drop.py FOLDER SUPPLY_VOLTS
Prints one line per net with the worst drop in mV at each macro's supply pins.
Fails when a file is missing or holds no SRAM pin.
"""
import csv
import sys


def main():
    folder, supply = sys.argv[1], float(sys.argv[2])
    for net in ("VSS", "VDD"):
        worst = {}
        with open(f"{folder}/{net}.csv") as file:
            reader = csv.reader(file)
            header = next(reader)
            if header[:1] != ["Instance"] or len(header) < 6:
                sys.exit(f"{folder}/{net}.csv: unexpected header {header}")
            for row in reader:
                if not row[0].endswith("u_ram"):
                    continue
                volts = float(row[5])
                drop = volts if net == "VSS" else supply - volts
                worst[row[0]] = max(worst.get(row[0], 0.0), drop)
        if not worst:
            sys.exit(f"{folder}/{net}.csv: no SRAM pin")
        cells = " ".join(f"{name}={drop * 1000:.1f}" for name, drop in sorted(worst.items()))
        print(f"{net} {cells}")


if __name__ == "__main__":
    main()
