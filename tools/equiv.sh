#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

need() {
  if [ -z "${!1:-}" ]; then
    echo "equiv.sh: $1 is not set" >&2
    exit 5
  fi
}
for name in EQUIV_TOP EQUIV_FILES EQUIV_NETLIST EQUIV_STAGES EQUIV_LIBS EQUIV_CLOCKS EQUIV_WORK; do
  need "$name"
done
threads=${EQUIV_THREADS:-8}
wall=${EQUIV_WALL:-3600}

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real work folder with every input one folder below
work=$(realpath -m "$EQUIV_WORK")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# write the reference from the RTL, without the outputs that scan rewires
echo "equiv: writing the reference of $EQUIV_TOP"
remove=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
  remove+=(--remove-port "$port")
done
libs=()
for library in $EQUIV_LIBS; do
  libs+=(--lib "$library")
done
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${remove[@]}" \
  --findings in/findings.txt -o in/ref.v -f "$(realpath "$EQUIV_FILES")"

# copy the netlist, turning the removed outputs into plain wires
echo "equiv: copying $EQUIV_NETLIST"
python3 - "$EQUIV_NETLIST" in/net.v ${EQUIV_REMOVE_PORTS:-} <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
    names = [name.strip() for name in header.group(1).split(',')]
    kept = ', '.join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text = re.sub(r'\boutput(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                  r'wire\1' + port + ';', text, count=1)
open(target, 'w').write(text)
EOF
cp -r "$EQUIV_STAGES" in/stages

# write the job
quoted_list() {
  local out="" word
  for word in "$@"; do
    out+="${out:+, }'$word'"
  done
  echo "[$out]"
}
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted_list $EQUIV_LIBS)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted_list $EQUIV_CLOCKS)"
  if [ -n "${EQUIV_CONSTANTS:-}" ]; then
    pairs=""
    for pair in $EQUIV_CONSTANTS; do
      pairs+="${pairs:+, }${pair%%=*}: ${pair#*=}"
    done
    echo "constants: {$pairs}"
  fi
  # with several clocks the control rule is off: glitches and crossings
  # stay unchecked here, and the crossing check covers the latter
  if [ -n "${EQUIV_CONTROL_RULE:-}" ]; then
    echo "control_rule: $EQUIV_CONTROL_RULE"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

echo "equiv: proving $EQUIV_NETLIST against the RTL"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equiv: PASS, equivalent" ;;
  1) echo "equiv: FAIL, not equivalent (see $work/eqcheck.log)" ;;
  *) echo "equiv: FAIL, no verdict, exit $status (see $work/eqcheck.log)" ;;
esac
exit $status
