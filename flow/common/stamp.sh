#!/bin/sh
# Rewrite a stage's stamp only when the content of its inputs changes, so
# that make redoes the stage on a new hash and not on a new date.
# Usage: stamp.sh STAMP FILE... NAME=VALUE...
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for item in "$@"; do
  case $item in
    *=*) echo "setting $item" ;;
    *) sha256sum "$item" ;;
  esac
done > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
