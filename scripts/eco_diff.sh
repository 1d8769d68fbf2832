#!/bin/sh
# the patch of a changed copy of the sources against the released ones:
#   scripts/eco_diff.sh RELEASED_COPY CHANGED_COPY > eco/NAME.patch
set -e
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
ln -s "$(realpath "$1")" "$work/a"
ln -s "$(realpath "$2")" "$work/b"
cd "$work"
for path in rtl tests/tb tests/model design.json; do
  git diff --no-index --no-color --src-prefix= --dst-prefix= "a/$path" "b/$path" || test $? -eq 1
done
