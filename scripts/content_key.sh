#!/bin/sh
# writes the content key of a build stage: the words in KEY_WORDS and the hash of each file.
# the key file is replaced only when that changes, so make redoes a stage only when the
# content of its inputs changes, whatever their dates.
set -e
key=$1
shift
mkdir -p "$(dirname "$key")"
new=$(mktemp "$key.XXXXXX")
{
  printf '%s\n' "${KEY_WORDS:-}"
  sha256sum "$@"
} > "$new"
if cmp -s "$new" "$key"; then
  rm -f "$new"
else
  mv "$new" "$key"
fi
