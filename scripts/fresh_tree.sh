#!/usr/bin/env bash
# Runs one make target in a copy of the project's files (those that git tracks or does not ignore, as they stand
# in the working tree) that has no build folder, as a clean checkout would, so that a target which writes under
# build/ before making its folder fails here even where earlier steps have made the folder in the project's own
# tree.
#
#   scripts/fresh_tree.sh [--patch FILE] [--expect-fail TEXT] OUT TARGET [VARIABLE=VALUE ...]
#
# OUT is emptied and gets the copy in OUT/tree and make's output in OUT/make.log. Without --expect-fail the
# script exits 0 only when make exits 0. With --patch, FILE is applied to the copy first, exactly (no offset
# and no fuzz); with --expect-fail, the script exits 0 only when make fails and its output holds TEXT, which
# is how the check is seen to fail on a planted fault. Any other outcome exits 1, and a copy or patch that
# cannot be made exits 2, as does a patch that applies only with an offset, fuzz or reversed.
set -uo pipefail

patch_file=""
expect_fail=""
while [ $# -gt 0 ]; do
    case "$1" in
        --patch) patch_file=$2; shift 2 ;;
        --expect-fail) expect_fail=$2; shift 2 ;;
        --) shift; break ;;
        -*) echo "fresh-tree: unknown option $1"; exit 2 ;;
        *) break ;;
    esac
done
if [ $# -lt 2 ]; then
    echo "fresh-tree: usage: scripts/fresh_tree.sh [--patch FILE] [--expect-fail TEXT] OUT TARGET [VARIABLE=VALUE ...]"
    exit 2
fi
out=$1
target=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
name="fresh-tree: $target${patch_file:+ with $(basename "$patch_file")}"

if [ -n "$patch_file" ] && [ ! -s "$patch_file" ]; then
    echo "$name: no patch $patch_file"
    exit 2
fi
patch_file=${patch_file:+$(realpath "$patch_file")}

rm -rf "$out"
mkdir -p "$out/tree" || { echo "$name: cannot make $out/tree"; exit 2; }
out=$(realpath "$out")
tree=$out/tree

# The files as they stand in the working tree; build is ignored, and so left out
list() { git -C "$root" ls-files -z --cached --others --exclude-standard; }
files=$(list | tr '\0' '\n' | sort -u | wc -l)
if [ "$files" -eq 0 ]; then
    echo "$name: git lists no files in $root"
    exit 2
fi
list | sort -zu | (cd "$root" && xargs -0 cp --parents --no-dereference -t "$tree") \
    || { echo "$name: the files could not be copied to $tree"; exit 2; }
if [ -e "$tree/build" ] || [ -L "$tree/build" ]; then
    echo "$name: the copy in $tree has a build entry"
    exit 2
fi
echo "$name: $files files copied to $tree, without build"

if [ -n "$patch_file" ]; then
    # --forward: patch must not take a patch that looks reversed as one to take back out
    (cd "$tree" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$patch_file") > "$out/patch.log" 2>&1 \
        || { cat "$out/patch.log"; echo "$name: the patch does not apply"; exit 2; }
    if grep -iE 'offset|fuzz|FAILED|reversed|malformed|Only garbage' "$out/patch.log"; then
        echo "$name: the patch does not apply cleanly"
        exit 2
    fi
fi

# The run takes nothing from a make that called this script: no flags, no level and no build folder
start=$SECONDS
status=0
(cd "$tree" && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u BUILD \
    make --no-print-directory "$target" "$@") > "$out/make.log" 2>&1 < /dev/null || status=$?
seconds=$((SECONDS - start))

if [ -z "$expect_fail" ]; then
    if [ "$status" -eq 0 ]; then
        echo "$name: pass in $seconds s, in a tree without build"
        exit 0
    fi
    tail -n 20 "$out/make.log"
    echo "$name: FAIL (exit $status) in $seconds s, in a tree without build; see $out/make.log"
    exit 1
fi
if [ "$status" -eq 0 ]; then
    tail -n 20 "$out/make.log"
    echo "$name: passed in $seconds s where it must fail"
    exit 1
fi
if ! grep -qF -- "$expect_fail" "$out/make.log"; then
    tail -n 20 "$out/make.log"
    echo "$name: failed (exit $status) without the line '$expect_fail'; see $out/make.log"
    exit 1
fi
echo "$name: fails as it must (exit $status, $seconds s): $(grep -m 1 -F -- "$expect_fail" "$out/make.log")"
