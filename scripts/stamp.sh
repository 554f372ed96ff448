#!/bin/sh
set -eu
stamp=$1
shift
new=$(mktemp)
trap 'rm -f "$new"' EXIT
for input in "$@"; do
  case $input in
    *=*) printf 'setting %s\n' "$input" >>"$new" ;;
    *) sha256sum "$input" >>"$new" ;;
  esac
done

# The stamp is rewritten only when a checksum or a setting differs, so its date moves with content alone.
mkdir -p "$(dirname "$stamp")"
if ! cmp -s "$new" "$stamp"; then
  cat "$new" >"$stamp"
fi
