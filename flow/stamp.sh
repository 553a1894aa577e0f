#!/usr/bin/env bash
# Rewrite a stage stamp only when the content of its inputs changes
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
  echo "$digest" > "$stamp"
  echo "stamp: inputs of $(basename "$stamp") changed"
fi
