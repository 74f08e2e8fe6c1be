#!/bin/sh
# Macro set of the memory release, taken from the installed kit into $1 (build/kit).
set -eu

out=${1:-build/kit}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7

# The release withdrew the 256x128 shape, so it never enters the set even
# though the kit still ships its views.
withdrawn=256x128
used="fakeram_256x64 fakeram7_256x32"

mkdir -p "$out"
release=$out/release.tsv.new
printf 'macro\tlef\tlib\tverilog\n' > "$release"

# Release set
for lef in "$kit"/lef/fakeram*.lef; do
    name=$(basename "$lef" .lef)
    case $name in *"$withdrawn"*) continue ;; esac
    lib=$kit/lib/NLDM/$name.lib
    model=$kit/verilog/$name.v
    [ -f "$model" ] || model=$kit/verilog/$name.sv
    if [ ! -f "$lib" ] || [ ! -f "$model" ]; then
        echo "macro_set: $name has no Liberty or Verilog view, left out" >&2
        continue
    fi
    grep -q "^MACRO $name\$" "$lef" || { echo "macro_set: $lef does not define $name" >&2; exit 1; }
    grep -q "^library *( *$name *)" "$lib" || { echo "macro_set: $lib does not define $name" >&2; exit 1; }
    printf '%s\t%s\t%s\t%s\n' "$name" "$lef" "$lib" "$model" >> "$release"
done

# Design set
macros=$out/macros.tsv.new
head -1 "$release" > "$macros"
for name in $used; do
    line=$(awk -F '\t' -v name="$name" '$1 == name' "$release")
    [ -n "$line" ] || { echo "macro_set: $name is not in the release" >&2; exit 1; }
    printf '%s\n' "$line" >> "$macros"
done
if grep -q "$withdrawn" "$macros"; then
    echo "macro_set: the design set names the withdrawn $withdrawn shape" >&2
    exit 1
fi

# One list per view for the tools
cut -f 2 "$macros" | tail -n +2 > "$out/lef.list.new"
cut -f 3 "$macros" | tail -n +2 > "$out/lib.list.new"
cut -f 4 "$macros" | tail -n +2 > "$out/verilog.list.new"

# Rewrite only what changed, so that later stages keep their hashes
for file in release.tsv macros.tsv lef.list lib.list verilog.list; do
    if cmp -s "$out/$file.new" "$out/$file"; then
        rm "$out/$file.new"
    else
        mv "$out/$file.new" "$out/$file"
    fi
done
