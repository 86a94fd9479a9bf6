#!/bin/sh
set -e
mode=$1
stamp=$2
shift 2
if [ "$mode" = check ]; then
  output=$1
  shift
fi

# names and contents of the inputs, then the stage's settings
hash=$( {
  for file in "$@"; do
    printf '%s\n' "$file"
    cat "$file"
  done
  printf '%s\n' "$STAGE_SETTINGS"
} | sha256sum | cut -d ' ' -f 1)

case $mode in
  check)
    [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]
    ;;
  write)
    printf '%s\n' "$hash" > "$stamp"
    ;;
esac
