#!/usr/bin/env bash
# Content stamp for a build step

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: scripts/stamp.sh STAMP [--in PATH..] [--out FILE..] -- COMMAND.." >&2
  exit 2
fi

stamp=$1
shift
inputs=()
outputs=()
list=none
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    --in) list=in ;;
    --out) list=out ;;
    *)
      case $list in
        in) inputs+=("$1") ;;
        out) outputs+=("$1") ;;
        *) echo "stamp: $1 is neither an input nor an output" >&2; exit 2 ;;
      esac ;;
  esac
  shift
done
if [ $# -lt 2 ]; then
  echo "stamp: no command after --" >&2
  exit 2
fi
shift

# Hash the command and the inputs
hash_inputs() {
  printf '%s\n' "$*"
  for path in "${inputs[@]}"; do
    if [ -d "$path" ]; then
      find "$path" -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum
    elif [ -f "$path" ]; then
      sha256sum "$path"
    else
      echo "stamp: input $path is missing" >&2
      return 1
    fi
  done
}
digest=$(hash_inputs "$@" | sha256sum | cut -d' ' -f1)

# Skip the step if nothing changed
fresh=1
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] || fresh=0
for path in "${outputs[@]}"; do
  [ -e "$path" ] || fresh=0
done
if [ $fresh -eq 1 ]; then
  echo "stamp: $stamp unchanged, skipped"
  exit 0
fi

# Run the step, then record its inputs
echo "stamp: $stamp running"
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$digest" > "$stamp"
