#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 NETLIST.v WORK_DIR [STAGES_DIR]" >&2
  exit 4
fi

# eqcheck refuses paths through a symbolic link, so every path is resolved first.
netlist=$(realpath "$1")
root=$(realpath "$(dirname "$0")/..")
# RTL_ROOT names another copy of the sources, such as a patched one in the build folder.
rtl_root=$(realpath "${RTL_ROOT:-$root}")
mkdir -p "$2"
work=$(realpath "$2")
stages=${3:+$(realpath "$3")}
threads=${EQUIVALENCE_THREADS:-4}
wall_s=${EQUIVALENCE_WALL_S:-780}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in" "$work/libs"

# LIBRARIES
libs=()
for flavour in L SL R; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for file in "$lib_dir"/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*; do
      name=$(basename "$file" .gz)
      if [ ! -s "$work/libs/$name" ]; then
        gzip -dcf "$file" > "$work/libs/$name.part"
        mv "$work/libs/$name.part" "$work/libs/$name"
      fi
      libs+=("libs/$name")
    done
  done
done
for macro in fakeram7_256x256 fakeregfile_64x64; do
  cp "$lib_dir/$macro.lib" "$work/libs/"
  libs+=("libs/$macro.lib")
done

# REFERENCE
# The RTL ties scan_out low, so the port is left out of both designs.
mapfile -t sources < <(sed -e 's://.*::' -e 's:#.*::' -e '/^\s*$/d' -e '/^\s*+/d' "$rtl_root/rtl/files.f")
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$work/$lib")
done
gatesyn ref --top carmel_lmm "${lib_args[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]/#/$rtl_root/}" > "$work/ref.log" 2>&1

# Synthesis picks a value for each x of the RTL, and golden_x: free accepts only a netlist
# that agrees with every value, so these findings are where a failure would point first.
grep -E '^(x|undriven|full_case|parallel_case|z) ' "$work/in/ref.findings" || true

# CANDIDATE
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'\boutput\s+\[15:0\]\s+scan_out\s*;', 'wire [15:0] scan_out;', text, count=1)
if count != 1:
    sys.exit('equivalence: no scan_out output in ' + sys.argv[1])
header = re.search(r'module\s+carmel_lmm\s*\(([^;]*?)\)\s*;', text)
ports = re.sub(r'\s*,\s*scan_out\b|\bscan_out\s*,\s*', '', header.group(1), count=1)
text = text[:header.start(1)] + ports + text[header.end(1):]
open(sys.argv[2], 'w').write(text)
PY
# The layout's clock gate copies have no partner in the reference. Each is folded into the gate
# with its clock, enable and scan enable, and the run fails where a copy has no such gate.
python3 "$root/scripts/merge_gate_copies.py" "$work/in/net.v" "$work/in/net.v"

# STAGES
if [ -n "$stages" ]; then
  cp -rl "$stages" "$work/in/stages" 2>/dev/null || cp -r "$stages" "$work/in/stages"
fi

# JOB
# EQUIVALENCE_CASE=read_id is the negative case of a revision change: from reset, with one read of
# address 0 (ID) held on the register port, it looks for a trace that shows a difference at the ports.
# Registers pair by behaviour (mode replace), since the reference names its words apart from the
# netlist's bits. control_rule is off because of the four clocks, so glitches and crossings
# are left to the clock-domain check.
lib_list=$(printf "'%s', " "${libs[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'carmel_lmm'"
  echo "verilog_design2_top: 'carmel_lmm'"
  echo "liberty_files: [${lib_list%, }]"
  if [ "${EQUIVALENCE_CASE:-}" = read_id ]; then
    echo "mode: reset"
    echo "reset: {rst_core_n: 0, rst_link_n: 0, rst_reg_n: 0}"
    echo "reset_cycles: 4"
  else
    echo "mode: replace"
  fi
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['ck_core', 'ck_link', 'ck_reg', 'ck_scan']"
  echo "control_rule: off"
  if [ "${EQUIVALENCE_CASE:-}" = read_id ]; then
    addresses=$(for bit in $(seq 0 15); do printf ", 'reg_addr[%d]': 0" "$bit"; done)
    echo "constants: {scan_en: 0, scan_mode: 0, reg_req: 1, reg_write: 0$addresses}"
  else
    echo "constants: {scan_en: 0, scan_mode: 0}"
  fi
  [ -n "$stages" ] && echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall_s"
  echo "budget_rss_gb: 16"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof. Exit 2 (no answer) fails as well, because a real fault can end there.
cd "$work"
/usr/bin/time -f 'equivalence: %e s wall, %M kB peak' eqcheck --config job.yaml
