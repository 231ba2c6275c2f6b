#!/bin/sh
# usage: stamp.sh STAMP SETTINGS FILE...
set -eu

stamp=$1
settings=$2
shift 2

sum=$({ printf '%s\n' "$settings"; sha256sum -- "$@"; } | sha256sum | cut -d ' ' -f 1)

# The stamp is rewritten only when the sum moves, so make redoes a stage for new content and not for new dates.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$sum" > "$stamp"
