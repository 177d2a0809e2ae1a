"""Compares two routed DEF files and fails unless they differ only in the masters of
components, each exchanged for its twin of another threshold voltage."""
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main(before_path, after_path):
    changes = {}
    lines = 0
    with open(before_path) as before, open(after_path) as after:
        for number, (old, new) in enumerate(zip(before, after), start=1):
            lines = number
            if old == new:
                continue
            old_fields = old.split()
            new_fields = new.split()
            if (len(old_fields) < 3 or old_fields[0] != "-" or len(old_fields) != len(new_fields)
                    or old_fields[:2] != new_fields[:2] or old_fields[3:] != new_fields[3:]):
                sys.exit(f"line {number} differs beyond the master:\n  {old.rstrip()}\n  {new.rstrip()}")
            old_master, new_master = old_fields[2], new_fields[2]
            if (not FLAVOUR.search(old_master) or not FLAVOUR.search(new_master)
                    or FLAVOUR.sub("", old_master) != FLAVOUR.sub("", new_master)):
                sys.exit(f"line {number} exchanges {old_master} for {new_master}, which is no twin")
            change = f"{FLAVOUR.search(old_master).group(1)} to {FLAVOUR.search(new_master).group(1)}"
            changes[change] = changes.get(change, 0) + 1
        if before.readline() or after.readline():
            sys.exit("the files have different lengths")
    if not lines:
        sys.exit("no lines read")
    for change, count in sorted(changes.items()):
        print(f"{change:8s} {count:6d}")
    print(f"{lines} lines compared, {sum(changes.values())} masters exchanged, nothing else differs")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: def_master_diff.py BEFORE.def AFTER.def")
    main(sys.argv[1], sys.argv[2])
