#!/bin/sh
# Content stamp of a stage's inputs
#
# Usage: stamp.sh STAMP ITEM...
# An ITEM is a file, FILE:SECTION for one "# SECTION" block of a make file,
# or =TEXT for a setting. Sections are the stage headings of config.mk. STAMP is rewritten only when the hash changes, so
# make sees a newer stamp exactly when some input's content changed. Names are
# hashed relative to the project root, so a clone at another path reuses a build.
set -eu
stamp=$1
shift
for item in "$@"; do
  case $item in
    =*) ;;
    *) file=${item%%:*}; test -f "$file" || { echo "stamp.sh: missing input $file" >&2; exit 1; } ;;
  esac
done
hash=$(
  for item in "$@"; do
    case $item in
      =*) printf '%s\n' "$item" ;;
      *:*)
        file=${item%%:*}
        section=${item#*:}
        printf '%s\n' "${item#"$PWD"/}"
        awk -v want="# $section" '
          /^# (Design|Synthesis|Floorplan|Placement|Clock tree|Routing|Finishing)$/ { inside = ($0 == want) }
          inside
        ' "$file" | sha256sum
        ;;
      *)
        printf '%s\n' "${item#"$PWD"/}"
        sha256sum <"$item"
        ;;
    esac
  done | sha256sum | cut -d' ' -f1
)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" >"$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
