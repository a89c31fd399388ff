#!/bin/bash
# Equivalence of a layout netlist with the RTL, by eqcheck against gatesyn's reference
#   equiv.sh TOP FILE_LIST STAGES NETLIST WORK_DIR
set -euo pipefail
top=$1
file_list=$2
stages=$3
netlist=$4
work=$(realpath -m "$5")
kit=$(realpath "${KIT:?}")

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

libs=()
for vt in LVT RVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$kit/lib/SS/${group}_${vt}_SS.lib")
  done
done
libs+=("$kit"/mem/*.lib)

# Reference without the scan outputs, which the RTL ties low and the chains drive
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" -f "$file_list"

# Where the RTL leaves values open (x), any value of the netlist may stand for them
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# The netlist keeps scan_out as an inner wire only
perl -0pe 's/^(module\s+\w+\s*\()(.*?)(\);)/my ($h,$p,$t)=($1,$2,$3); $p =~ s{,\s*scan_out\b}{}; $p =~ s{\bscan_out\s*,\s*}{}; "$h$p$t"/sme;
           s/^\s*output\s+\[7:0\]\s+scan_out\s*;/ wire [7:0] scan_out;/m' "$netlist" > "$work/in/net.v"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]:0:${#libs[@]}-1}"
  printf "'%s']\n" "${libs[-1]}"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "reset: {rst_n: 0, ring_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
