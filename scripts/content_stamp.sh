#!/bin/sh
# Content stamp
#
# Usage: content_stamp.sh STAMP FILE...
# Rewrites STAMP only when the hash of the files' contents changes, so make
# redoes a stage after a real edit and not after a fresh checkout.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(cat "$@" | sha256sum | cut -d' ' -f1)
old=$(cat "$stamp" 2>/dev/null || true)
if [ "$new" != "$old" ]; then
  echo "$new" > "$stamp"
  echo "content changed: $stamp"
fi
