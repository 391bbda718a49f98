#!/usr/bin/env bash
# ==============================================================================
# stamp.sh : content stamp of a stage's inputs
# ==============================================================================
# Usage: stamp.sh STAMP SETTINGS SECTION FILE...
# The stamp is rewritten only when the checksum changes, so make reruns a stage
# on new content and not on new dates. Settings count up to SECTION, the ruled
# title of the first section that the stage does not read.
set -euo pipefail
stamp=$1
settings=$2
section=$3
shift 3

mkdir -p "$(dirname "$stamp")"
{
  cat "$@"
  sed "/^# $section\$/,\$d" "$settings"
} | md5sum > "$stamp.new.$$"

# A temporary file of its own, since makes of one level can run side by side
if cmp -s "$stamp.new.$$" "$stamp"; then
  rm "$stamp.new.$$"
else
  mv "$stamp.new.$$" "$stamp"
fi
