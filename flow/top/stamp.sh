#!/bin/sh
# Rewrites KEY only when the contents of the listed files change, so that make
# reruns a stage on content and not on dates.
set -eu
key=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$key" ] && [ "$(cat "$key")" = "$new" ]; then
  exit 0
fi
mkdir -p "$(dirname "$key")"
printf '%s\n' "$new" > "$key"
