#!/bin/sh
# ----------------------------------------------------------------------------
# stamp.sh : rewrite a stamp only when its inputs' content changes
# ----------------------------------------------------------------------------
# Usage: flow/stamp.sh STAMP "VALUES" FILE...

stamp=$1
values=$2
shift 2

mkdir -p "$(dirname "$stamp")"
sums=$(sha256sum "$@") || { echo "stamp: missing input for $stamp" >&2; exit 1; }
hash=$(printf '%s\n%s\n' "$values" "$sums" | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
echo "$hash" > "$stamp"
