"""Before-and-after table of the leakage recovery, from the leakage and slack reports
of the ECO and recovered databases and the recovery stage's own report."""
import os
import sys


def figures(path):
    if not os.path.isfile(path):
        sys.exit(f"missing report {path}")
    found = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 2 and fields[0].replace("_", "").isalnum():
                try:
                    found[fields[0]] = float(fields[1])
                except ValueError:
                    pass
    if not found:
        sys.exit(f"no figures in {path}")
    return found


def value(table, key, path):
    if key not in table:
        sys.exit(f"no {key} in {path}")
    return table[key]


def row(label, before, after, digits, percent=False):
    change = ""
    if percent and before:
        change = f"{100.0 * (after - before) / before:+.1f}%"
    elif not percent:
        change = f"{after - before:+.{digits}f}"
    return f"{label:44s} {before:12.{digits}f} {after:12.{digits}f} {change:>9s}"


def main(folder, choice_path, flavours_path):
    lines = [f"{'':44s} {'ECO':>12s} {'recovered':>12s} {'change':>9s}"]

    for corner in ("TT", "SS"):
        paths = [os.path.join(folder, f"leakage_{db}_func_{corner}.rpt") for db in ("eco", "recover")]
        tables = [figures(path) for path in paths]
        lines.append("")
        lines.append(f"leakage at {corner}, mW")
        for key, label in [("leakage_mw_stdcell", "standard cells"), ("leakage_mw_rvt", "  RVT"),
                           ("leakage_mw_lvt", "  LVT"), ("leakage_mw_slvt", "  SLVT"),
                           ("leakage_mw_clock_tree", "  clock tree"), ("leakage_mw_registers", "  registers"),
                           ("leakage_mw_hold_buffers", "  hold buffers"), ("leakage_mw_other_logic", "  other logic"),
                           ("leakage_mw_macro", "SRAM macros (typical view, estimate)")]:
            before, after = (value(table, key, path) for table, path in zip(tables, paths))
            lines.append(row(label, before, after, 5, percent=True))
        if corner == "TT":
            for key, label in [("power_mw_total", "power without assumed macro power, mW")]:
                before, after = (value(table, key, path) for table, path in zip(tables, paths))
                lines.append(row(label, before, after, 3, percent=True))

    lines.append("")
    lines.append("slack, ps, and setup endpoints within 5, 10, 20 and 50 ps")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            paths = [os.path.join(folder, f"slack_{db}_{mode}_{corner}.rpt") for db in ("eco", "recover")]
            tables = [figures(path) for path in paths]
            for key, label in [("setup_wns_ps", "setup WNS"), ("hold_wns_ps", "hold WNS")]:
                before, after = (value(table, key, path) for table, path in zip(tables, paths))
                lines.append(row(f"{mode} {corner} {label}", before, after, 2))
            if corner == "SS":
                for limit in (5, 10, 20, 50):
                    key = f"setup_within_{limit}ps"
                    before, after = (value(table, key, path) for table, path in zip(tables, paths))
                    lines.append(row(f"{mode} {corner} setup endpoints within {limit} ps", before, after, 0))

    choice = figures(choice_path)
    lines.append("")
    lines.append("swaps")
    for key, label in [("swaps_SL_to_L", "SLVT to LVT"), ("swaps_SL_to_R", "SLVT to RVT"), ("swaps_L_to_R", "LVT to RVT")]:
        lines.append(f"{label:44s} {value(choice, key, choice_path):12.0f}")
    lines.append(f"{'candidates left SLVT by the guard':44s} {value(choice, 'candidates_end_SL', choice_path):12.0f}")
    lines.append(f"{'candidates left LVT by the guard':44s} {value(choice, 'candidates_end_L', choice_path):12.0f}")
    lines.append(f"{'clock tree cells, flavour kept':44s} {value(choice, 'clock_tree_cells', choice_path):12.0f}")
    lines.append(f"{'cells on the nets of the pins, flavour kept':44s} {value(choice, 'port_cells', choice_path):12.0f}")

    if not os.path.isfile(flavours_path):
        sys.exit(f"missing report {flavours_path}")
    lines.append("")
    lines.append("threshold-voltage mix of the recovered database")
    with open(flavours_path) as report:
        lines.extend(line.rstrip() for line in report if line.strip())

    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: recovery_table.py REPORT_FOLDER RECOVER_CHOICE.rpt RECOVER_FLAVOURS.rpt")
    main(*sys.argv[1:])
