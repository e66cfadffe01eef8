#!/bin/bash
# stamp.sh STAMP FILE... (settings on stdin): rewrites STAMP only when the
# content of its inputs changes, so that make never redoes a stage for a
# newer timestamp alone.
set -eo pipefail
stamp=$1
shift
fresh=$(mktemp "$stamp.XXXXXX")
{
  sha256sum -- "$@"
  echo "settings $(sha256sum | cut -d' ' -f1)"
} > "$fresh"
if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
  rm -f "$fresh"
else
  chmod 644 "$fresh"
  mv -f "$fresh" "$stamp"
fi
