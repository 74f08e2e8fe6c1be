#!/bin/sh
# Fails if a netlist or GDS names the withdrawn 256x128 macro shape.
set -u

[ $# -gt 0 ] || { echo "usage: $0 NETLIST.v|LAYOUT.gds ..." >&2; exit 2; }

status=0
for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "FAIL $file: missing or empty" >&2
        status=1
        continue
    fi

    case $file in
    *.gds|*.gds.gz|*.gds2)
        # Cell names are read through KLayout, since GDS strings can be split across records.
        names=$("${PYTHON_EXE:-python3}" -c '
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.each_cell():
    print(cell.name)
' "$file") || { echo "FAIL $file: the layout could not be read" >&2; status=1; continue; }
        found=$(printf '%s\n' "$names" | grep -i '256x128')
        ;;
    *)
        found=$(zcat -f "$file" | grep -n -i '256x128')
        ;;
    esac

    if [ -n "$found" ]; then
        echo "FAIL $file names the withdrawn 256x128 shape:" >&2
        printf '%s\n' "$found" | head -5 >&2
        status=1
    else
        echo "PASS $file: no 256x128 cell or instance"
    fi
done
exit $status
