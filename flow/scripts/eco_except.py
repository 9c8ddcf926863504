#!/usr/bin/env python3
"""The release cells that the functional ECO removed, against [frozen] except."""

import argparse
import sys
import tomllib
from pathlib import Path


def removed_names(path):
    # Sign-off prints a cell of a module as module.cell
    names = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    return sorted(name.replace("/", ".") for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="functional_eco_removed.txt of the ECO")
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except is compared")
    parser.add_argument("--write", help="TOML lines of the except list, for the configuration")
    args = parser.parse_args()

    removed = removed_names(args.removed)
    if not removed:
        sys.exit("eco_except: the ECO removed no cell, or its list is empty")
    if args.write:
        lines = ["except = ["]
        for start in range(0, len(removed), 5):
            lines.append("  " + " ".join(f'"{name}",' for name in removed[start:start + 5]))
        lines.append("]")
        Path(args.write).write_text("\n".join(lines) + "\n")
    if args.config:
        config = tomllib.loads(Path(args.config).read_text())
        listed = sorted(config.get("frozen", {}).get("except", []))
        missing = sorted(set(removed) - set(listed))
        extra = sorted(set(listed) - set(removed))
        if missing or extra:
            print(f"eco_except: {len(missing)} removed cells are not excepted, {len(extra)} excepted cells "
                  f"were not removed, in {args.config}")
            for name in missing[:10]:
                print(f"  removed, not excepted: {name}")
            for name in extra[:10]:
                print(f"  excepted, not removed: {name}")
            sys.exit(1)
        print(f"eco_except: the {len(removed)} removed cells are exactly those excepted in {args.config}")


if __name__ == "__main__":
    main()
