#!/bin/sh
# writes the content key of a build stage: the words in KEY_WORDS and the hash of each file.
# the key file is replaced only when that changes, so make redoes a stage only when the
# content of its inputs changes, whatever their dates.
set -e
key=$1
shift
mkdir -p "$(dirname "$key")"
{
  printf '%s\n' "${KEY_WORDS:-}"
  sha256sum "$@"
} > "$key.new"
if cmp -s "$key.new" "$key"; then
  rm -f "$key.new"
else
  mv "$key.new" "$key"
fi
