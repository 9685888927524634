#!/bin/sh
# Content stamp of a stage's inputs

# Rewrite the stamp only when the inputs' contents change, so that make redoes a stage for a change of content and
# never for a date alone
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .sha) changed"
fi
