#!/usr/bin/env bash
# Writes a copy of the top's DEF with one placed cell moved by one site.
set -euo pipefail
awk '!done && /^    - u_command\..* \+ PLACED \( [0-9]+ [0-9]+ \)/ {
  match($0, /PLACED \( [0-9]+/); x = substr($0, RSTART + 9, RLENGTH - 9);
  sub("PLACED \\( " x, "PLACED ( " (x + 54)); done = 1 } { print }' "$1" > "$2"
cmp -s "$1" "$2" && { echo "top_cell_moved: no cell was moved"; exit 1; }
echo "moved one cell in $2"
