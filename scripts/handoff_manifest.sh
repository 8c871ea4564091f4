#!/usr/bin/env bash
set -euo pipefail

handoff=$1
root=${LUMI_ROOT:?}
sources=$handoff/sources.csv

commit=$(git -C "$root" rev-parse HEAD)
git -C "$root" status --porcelain > "$handoff/tree_status.txt"
tree=clean
[[ ! -s $handoff/tree_status.txt ]] || tree="dirty (see tree_status.txt)"

# Every file under the level folders must have come through the list of sources, and every listed one exist.
listed=$(cut -d, -f1 "$sources" | sort)
found=$(cd "$handoff" && find lumi_* -type f | sort)
if [[ $listed != "$found" ]]; then
    echo "handoff: the files under $handoff differ from the list of sources" >&2
    diff <(echo "$listed") <(echo "$found") >&2 || true
    exit 1
fi

# Source paths are written from the project's root, with the build folder as build/.
{
    echo "file,stage,source,commit,tree,sha256"
    while IFS=, read -r file stage source; do
        sum=$(sha256sum "$handoff/$file" | cut -d' ' -f1)
        source=${source#"$root"/}
        echo "$file,$stage,$source,$commit,$tree,$sum"
    done < "$sources"
} > "$handoff/MANIFEST"
rm "$sources"
echo "handoff: $(($(wc -l < "$handoff/MANIFEST") - 1)) files listed in $handoff/MANIFEST"
