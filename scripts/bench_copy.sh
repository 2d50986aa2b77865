#!/bin/bash
# The project's bench: a copy of the locked bench and model (tb/, model/) with the
# patches in bench/ applied in the order given, in build/bench, where the design files
# of both levels and grades name it. The copy is made again only when the sum of its
# inputs changes; a lock keeps two grades' runs from making it at the same time.
# usage: scripts/bench_copy.sh PATCH...
set -eu
copy=build/bench
mkdir -p build
exec 9> build/.bench.lock
flock 9
sum=$({ for patch in "$@"; do echo "patch $patch"; done
        sha256sum $(find tb model -type f | sort) "$@"; } | sha256sum | cut -d' ' -f1)
if [ -f "$copy/applied" ] && [ "$(cat "$copy/applied")" = "$sum" ]; then
    exit 0
fi
work=build/bench.new.$$
rm -rf "$work"
mkdir -p "$work"
cp -r tb model "$work/"
for patch in "$@"; do
    patch -s -p1 -d "$work" < "$patch"
done
echo "$sum" > "$work/applied"
rm -rf "$copy"
mv "$work" "$copy"
