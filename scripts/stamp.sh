#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stamp.sh: content hash of a flow stage's inputs
# ----------------------------------------------------------------------
set -euo pipefail
shopt -s inherit_errexit

stamp=$1
shift

# Each item is a file, FILE#Title for one ruled section of a makefile, or
# text:WORDS.
new=$(
  for item in "$@"; do
    echo "== $item"
    case $item in
      text:*)
        echo "${item#text:}"
        ;;
      *#*)
        file=${item%%#*}
        title=${item#*#}
        test -f "$file"
        grep -q "^# $title\$" "$file"
        awk -v title="# $title" '
          { line[NR] = $0 }
          END {
            for (i = 1; i <= NR; i++) {
              if (line[i] ~ /^# -+$/ && line[i + 2] ~ /^# -+$/) {
                inside = (line[i + 1] == title)
                i += 2
              } else if (inside) {
                print line[i]
              }
            }
          }' "$file"
        ;;
      *)
        cat "$item"
        ;;
    esac
  done | sha256sum | cut -d' ' -f1
)

# The stamp is rewritten only when the hash changes, so that make reruns a
# stage on a change of content and never on a touched file.
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
  echo "stamp: $stamp changed"
fi
