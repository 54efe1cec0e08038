#!/usr/bin/env python3
# Routed ECO nets spliced into the patched DEF

import argparse
import sys

from eco_hold_wires import record_name, split_sections


def main():
    parser = argparse.ArgumentParser(description="Put the routes of the changed nets into the patched DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="patched DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF written after routing the changed nets")
    parser.add_argument("--nets", required=True, help="file with the names of the changed nets")
    parser.add_argument("--out", required=True, help="DEF to write")
    args = parser.parse_args()

    with open(args.nets) as file:
        changed = set(file.read().split())
    with open(args.def_path) as file:
        head, records, tail = split_sections(file.read())
    with open(args.routed) as file:
        routed_records = split_sections(file.read())[1]
    routed = {record_name(record): record for record in routed_records if record_name(record) in changed}

    # take each changed net's record from the route, and every other one from the patched DEF
    missing = sorted(changed - set(routed))
    if missing:
        raise SystemExit(f"eco splice: the route lacks changed nets: {' '.join(missing)}")
    spliced = []
    unrouted = []
    for record in records:
        name = record_name(record)
        if name in changed:
            record = routed[name]
            if "+ ROUTED" not in record and record.count("( ") - record.count("( *") > 1:
                unrouted.append(name)
        spliced.append(record)
    with open(args.out, "w") as file:
        file.write(head + f"NETS {len(spliced)} ;\n" + "".join(spliced) + "END NETS\n" + tail)
    print(f"eco splice: {len(routed)} changed nets spliced into {len(spliced)} nets")
    if unrouted:
        print(f"eco splice: changed nets left unrouted: {' '.join(unrouted)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
