#!/usr/bin/env bash
# Name every tool and kit file set that a build reads, one line each
#
# Each line gives the tool's own version text and the SHA-256 (first 16 hex
# digits) of the programs that run, since a version text such as "26Q2" does
# not name a build. Every stage stamp holds these lines, so a change of tool
# or kit makes the stages run again, and each hand-off manifest names them.
# Any tool or file that cannot be found stops the script with exit 1.
#
# scripts/tool_versions.sh FLOW_HOME
set -u -o pipefail
flow_home=${1:?usage: tool_versions.sh FLOW_HOME}

fail() { echo "tool_versions: ERROR $*"; exit 1; }
digest() {
  [ -f "$1" ] || { echo "tool_versions: ERROR missing file $1" >&2; return 1; }
  sha256sum "$1" | cut -c1-16
}

# The programs behind a command: the file that PATH finds, and the binary
# beside it that a wrapper script starts (name.bin), each followed to its file
programs() {
  local found
  found=$(command -v "$1") || { echo "tool_versions: ERROR $1 is not on the PATH" >&2; return 1; }
  found=$(readlink -f "$found")
  echo "$found"
  if [ -e "$found.bin" ]; then readlink -f "$found.bin"; fi
}

# One line of a tool: NAME, version command, and other files to hash
tool() {
  local name=$1 version=$2; shift 2
  local text line list program hash
  text=$($version 2>&1 | head -n 1) || fail "$version failed"
  [ -n "$text" ] || fail "$version printed nothing"
  line="$name: $text"
  list=$(programs "${version%% *}") || fail "cannot find $name"
  for program in $list "$@"; do
    hash=$(digest "$program") || fail "cannot read $program"
    line+="; $(basename "$program") sha256 $hash"
  done
  echo "$line"
}

# One SHA-256 over the relative path and SHA-256 of every file of a folder
folder_digest() {
  [ -d "$1" ] || { echo "tool_versions: ERROR missing folder $1" >&2; return 1; }
  local count
  count=$(find "$1" -type f | wc -l)
  [ "$count" -gt 0 ] || { echo "tool_versions: ERROR no file in $1" >&2; return 1; }
  echo "$count files, sha256 $(cd "$1" && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum | sha256sum | cut -c1-16)"
}

yosys_abc=$(readlink -f "$(dirname "$(command -v yosys)")/yosys-abc") || fail "no yosys-abc beside yosys"
tool Yosys "yosys -V" "$yosys_abc"
tool OpenROAD "openroad -version"
tool KLayout "klayout -v"
tool signoff "signoff --version" /opt/signoff/sdc.tcl
# Python by its version alone: a version manager can put another file of the
# same program first on the PATH of the scripts that it starts
python=$(python3 -V 2>&1) || fail "python3 -V failed"
echo "Python: $python"
kit=$(folder_digest "$flow_home/platforms/asap7") || fail "cannot name the kit"
echo "kit ASAP7: platforms/asap7 of the flow, $kit"
for utility in def2stream.py generate_klayout_tech.py; do
  hash=$(digest "$flow_home/util/$utility") || fail "cannot name the flow utility $utility"
  echo "flow utility $utility: sha256 $hash"
done
