#!/bin/bash
# Rewrite a stage's hash stamp only when the content of its inputs has changed.
# An input written FILE@SECTION counts only the block of lines from "# SECTION" to the next blank line.
# Inputs are named without their folders, so that a build folder can be moved without redoing it.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$(
  for input in "$@"; do
    echo "${input##*/}"
    if [[ $input == *@* ]]; then
      awk -v header="# ${input#*@}" '$0 == header {keep = 1} /^$/ {keep = 0} keep' "${input%@*}"
    elif [[ -f $input ]]; then
      cat "$input"
    else
      echo missing
    fi
  done | sha256sum | cut -d' ' -f1
)
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
  echo "$digest" > "$stamp"
fi
