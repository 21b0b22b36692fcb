#!/usr/bin/env bash
# Fold of release 1.3 against its patched copy

set -eu
cd "$(dirname "$0")/../.."
release=${RELEASE:-a98a4c4}
fold=${FOLD:-d405692}
work=${BUILD_DIR:-build/fold}

# Make the patched copy from the release's own commit
rm -rf "$work"
mkdir -p "$work"
git worktree add --detach "$work/release" "$release" > /dev/null
git worktree add --detach "$work/fold" "$fold" > /dev/null
trap 'git worktree remove --force "$work/release"; git worktree remove --force "$work/fold"' EXIT
(cd "$work/release" && eco/apply.sh "$PWD/../patched" "$PWD/../patched.json" > ../apply.log)
echo "fold: patched copy of $release in $work/patched"

# Take the RTL from the fold commit, since later timing changes alter it, and
# the model, testbench and cases from the working tree, which keep them
rtl_root="$work/fold"
echo "fold: rtl/ from $fold, model/, tb/ and tests/cases/ from the working tree"

# Compare every file both ways
failed=0
for folder in rtl model tb tests/cases; do
    root=.
    [ "$folder" = rtl ] && root=$rtl_root
    ours=$(cd "$root/$folder" && find . -type f ! -path '*/__pycache__/*' | sort)
    theirs=$(cd "$work/patched/$folder" && find . -type f ! -path '*/__pycache__/*' | sort)
    if [ "$ours" != "$theirs" ]; then
        echo "fold: $folder FAIL, the file lists differ"
        diff <(echo "$ours") <(echo "$theirs") | head -5
        failed=1
        continue
    fi
    count=0
    differ=0
    for file in $ours; do
        count=$((count + 1))
        cmp -s "$root/$folder/$file" "$work/patched/$folder/$file" || { echo "fold: $folder/${file#./} differs"; differ=$((differ + 1)); }
    done
    if [ $differ -eq 0 ]; then
        echo "fold: $folder $count of $count files equal"
    else
        echo "fold: $folder FAIL, $differ of $count files differ"
        failed=1
    fi
done
[ $failed -eq 0 ] && echo "fold: PASS" || { echo "fold: FAIL"; exit 1; }
