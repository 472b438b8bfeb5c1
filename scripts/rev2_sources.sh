#!/bin/sh
# ==============================================================================
# rev2_sources.sh    Patched RTL and bench copies of revision 2
# ==============================================================================
# Usage: rev2_sources.sh OUT

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
    echo "rev2_sources: FAIL $*"
    exit 1
}

[ $# -eq 1 ] || fail "usage: rev2_sources.sh OUT"
out=$1
patches="eco/rev2_rtl.patch eco/rev2_tb.patch"
command -v patch > /dev/null || fail "patch is not on PATH"
for file in $patches; do
    [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out/rtl" "$out/tb"
cp rtl/*.sv "$out/rtl/"
cp tb/*.sv tb/*.svh "$out/tb/"

# A hunk that applies only at an offset is refused as well, because the
# released file has then changed under the patch.
for file in $patches; do
    if ! log=$(patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -r - -d "$out" < "$file" 2>&1); then
        echo "$log"
        fail "$file does not apply to the released sources"
    fi
    if echo "$log" | grep -q -i -E "offset|fuzz|reject"; then
        echo "$log"
        fail "$file applies only with an offset"
    fi
done
echo "rev2_sources: revision 2 in $out"
