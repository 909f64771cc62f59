#!/usr/bin/env bash
# usage: prove.sh OUT THREADS PROOF...
set -u -o pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
here=$project/tools/mutants
out=$1
threads=$2
shift 2
[ $# -gt 0 ] || { echo "MUTANT PROOFS FAIL: no proof named"; exit 1; }

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
budget=${MUTANT_BUDGET_S:-600}

# eqcheck runs more solver threads than its threads key asks for, so every tool is pinned
# to the first THREADS cores
cores=0-$((threads - 1))

angle_sum="  assign angle = {direction[0], 15'd0} + angle_term[0] + angle_term[1] + angle_term[2] + angle_term[3]
               + angle_term[4] + angle_term[5] + angle_term[6] + angle_term[7];"

# one proof: the unit's file, its text before and after, the wrapper and the mode
define() {
  patch_file=
  mode=strict
  clocks="'clk'"
  resets="{rst: 1}"
  constants="{scan_en: 0}"
  two_clocks=
  case $1 in
    angle_bit5|angle_bit5_eco|angle_bit12)
      unit=rtl/cf_estimator.sv
      sources="rtl/cf_clock_gate.sv rtl/cf_est_rotate.sv rtl/cf_estimator.sv"
      top=cf_estimator_binned
      wrapper=$here/cf_estimator_binned.sv
      before=$angle_sum
      mask=16\'hffdf
      [ "$1" = angle_bit12 ] && mask=16\'hefff
      after="  assign angle = (({direction[0], 15'd0} + angle_term[0] + angle_term[1] + angle_term[2] + angle_term[3]
               + angle_term[4] + angle_term[5]) & $mask) + angle_term[6] + angle_term[7];"
      if [ "$1" = angle_bit5_eco ]; then
        patch_file=$project/eco/vel_round.patch
        wrapper=$here/cf_estimator_binned_eco.sv
      fi
      ;;
    head_load|head_load_unconstrained)
      unit=rtl/cf_lane.sv
      sources="rtl/cf_clock_gate.sv rtl/cf_lane.sv"
      before="  assign load_head = pixel_load & (advance ? ~tail_valid : ~head_valid);"
      after="  assign load_head = pixel_load & (advance ? 1'b1 : ~head_valid);"
      top=cf_lane_slotted
      wrapper=$here/cf_lane_slotted.sv
      if [ "$1" = head_load_unconstrained ]; then
        top=cf_lane
        wrapper=
        mode=reset
      fi
      ;;
    head_load_tail)
      unit=rtl/cf_lane.sv
      sources="rtl/cf_clock_gate.sv rtl/cf_lane.sv"
      before="  assign load_head = pixel_load & (advance ? ~tail_valid : ~head_valid);"
      after="  assign load_head = pixel_load & (advance ? tail_valid : ~head_valid);"
      top=cf_lane_slotted
      wrapper=$here/cf_lane_slotted.sv
      ;;
    # the rest need sequential input rules, and the checker does not prove them
    memory_reset_write)
      unit=rtl/cf_output.sv
      sources="rtl/cf_output.sv"
      before="        memory[i] <= '0;
      end
      write_pointer <= '0;"
      after="        memory[i] <= '0;
      end
      memory[write_pointer] <= merge_word;
      write_pointer <= '0;"
      top=cf_output
      wrapper=
      mode=reset
      constants=
      ;;
    count_request_unreset)
      unit=rtl/cf_apb.sv
      sources="rtl/cf_sync.sv rtl/cf_apb.sv"
      before="  cf_sync #(.WIDTH(1), .STAGES(2)) u_count_request_sync (
    .clk (pclk),
    .rst (pclk_end_rst),
    .d   (count_request),
    .q   (count_request_seen)
  );"
      after="  logic [1:0] count_request_stage;

  always_ff @(posedge pclk) begin
    count_request_stage[0] <= pclk_end_rst ? 1'b0 : count_request;
    count_request_stage[1] <= count_request_stage[0];
  end

  assign count_request_seen = count_request_stage[1];"
      top=cf_apb
      wrapper=
      mode=reset
      clocks="['clk', 'pclk']"
      resets="{rst: 1, apb_rst: 1}"
      constants=
      two_clocks=1
      ;;
    coef_valid_reset)
      unit=rtl/cf_lane.sv
      sources="rtl/cf_clock_gate.sv rtl/cf_lane.sv"
      before="      coef_valid    <= 1'b0;"
      after="      coef_valid    <= 1'b1;"
      top=cf_lane_after_reset
      wrapper=$here/cf_lane_after_reset.sv
      mode=reset
      ;;
    product_valid_held)
      unit=rtl/cf_lane.sv
      sources="rtl/cf_clock_gate.sv rtl/cf_lane.sv"
      before="      product_valid <= coef_valid | upper_valid;"
      after="      product_valid <= 1'b1;"
      top=cf_lane
      wrapper=
      mode=reset
      ;;
    product_valid_reset)
      unit=rtl/cf_lane.sv
      sources="rtl/cf_clock_gate.sv rtl/cf_lane.sv"
      before="      product_valid <= 1'b0;"
      after="      product_valid <= 1'b1;"
      top=cf_lane_after_reset
      wrapper=$here/cf_lane_after_reset.sv
      mode=reset
      ;;
    half_clock_inverted)
      unit=rtl/cf_lane.sv
      sources="rtl/cf_clock_gate.sv rtl/cf_lane.sv"
      before="  cf_clock_gate u_half_gate (
    .clk         (clk),"
      after="  cf_clock_gate u_half_gate (
    .clk         (~clk),"
      top=cf_lane_registered
      wrapper=$here/cf_lane_registered.sv
      mode=reset
      resets="{rst: 1}"
      ;;
    product_im_loaded)
      unit=rtl/cf_lane.sv
      sources="rtl/cf_clock_gate.sv rtl/cf_lane.sv"
      before="      if (coef_valid | upper_valid) begin
        product_re[k] <= 29'(c_re * x_re) - 29'(c_im * x_im);
        product_im[k] <= 29'(c_re * x_im) + 29'(c_im * x_re);
      end"
      after="      if (coef_valid | upper_valid) begin
        product_re[k] <= 29'(c_re * x_re) - 29'(c_im * x_im);
      end
      product_im[k] <= 29'(c_re * x_im) + 29'(c_im * x_re);"
      top=cf_lane
      wrapper=
      mode=reset
      ;;
    *)
      return 1
      ;;
  esac
}

# job of one comparison, golden and candidate in in/
write_job() {
  {
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"
    echo "  - ['in/net.v', 'in/golden.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: ['in/$(basename "$cell_lib")']"
    echo "mode: $mode"
    if [ "$mode" = reset ]; then
      echo "reset: $resets"
      echo "reset_cycles: 2"
    fi
    [ -n "$two_clocks" ] && echo "control_rule: off"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $clocks"
    [ -n "$constants" ] && echo "constants: $constants"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$1/job.yaml"
}

# eqcheck refuses links and inputs in its own folder, so it runs in the real path
check() {
  local folder
  folder=$(readlink -f "$1")
  (cd "$folder" && timeout $((budget + 300)) taskset -c "$cores" eqcheck --config job.yaml > eqcheck.out 2>&1)
  local status=$?
  verdict=$(grep -o 'Verdict: .*' "$folder/eqcheck.out" | tail -n 1 | cut -c 10-300)
  verdict=${verdict:-no verdict (exit $status), see $folder/eqcheck.out}
  return $status
}

prove() {
  local name=$1
  local dir=$out/$name
  define "$name" || { echo "MUTANT PROOF FAIL $name: no such proof"; return 1; }
  rm -rf "$dir"
  mkdir -p "$dir/original/rtl" "$dir/claim/in" "$dir/netlist/in" "$dir/synth"

  # sources, with the engineering change where the proof asks for it
  cp "$project"/rtl/*.sv "$dir/original/rtl/"
  if [ -n "$patch_file" ]; then
    patch -s -p1 -d "$dir/original" < "$patch_file" || { echo "MUTANT PROOF FAIL $name: $patch_file does not apply"; return 1; }
  fi
  cp -r "$dir/original" "$dir/mutant"

  # the mutation, which must meet its text exactly once
  BEFORE=$before AFTER=$after python3 - "$dir/mutant/$unit" <<'EOF' || { echo "MUTANT PROOF FAIL $name: the mutation does not meet $unit once"; return 1; }
import os, sys
path = sys.argv[1]
text = open(path).read()
if text.count(os.environ["BEFORE"]) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(os.environ["BEFORE"], os.environ["AFTER"]))
EOF
  diff -u "$dir/original/$unit" "$dir/mutant/$unit" > "$dir/mutation.diff"

  local original_files="" mutant_files=""
  for file in $sources; do
    original_files="$original_files $dir/original/$file"
    mutant_files="$mutant_files $dir/mutant/$file"
  done

  # references of both texts, and the mutant's netlist
  gatesyn ref --top "$top" --lib "$cell_lib" --findings "$dir/claim/in/golden.findings" \
    -o "$dir/claim/in/golden.v" $original_files $wrapper > "$dir/claim/ref.log" 2>&1 \
    || { echo "MUTANT PROOF FAIL $name: reference of the original not written, see $dir/claim/ref.log"; return 1; }
  gatesyn ref --top "$top" --lib "$cell_lib" --findings "$dir/netlist/in/golden.findings" \
    -o "$dir/netlist/in/golden.v" $mutant_files $wrapper > "$dir/netlist/ref.log" 2>&1 \
    || { echo "MUTANT PROOF FAIL $name: reference of the mutant not written, see $dir/netlist/ref.log"; return 1; }
  taskset -c "$cores" gatesyn "$here/synth.tcl" "$top" "$dir/synth/net.v" "$dir/synth/stages" "$threads" \
    $mutant_files $wrapper > "$dir/synth/synth.log" 2>&1 && [ -s "$dir/synth/net.v" ] \
    || { echo "MUTANT PROOF FAIL $name: synthesis of the mutant failed, see $dir/synth/synth.log"; return 1; }

  for side in claim netlist; do
    cp "$dir/synth/net.v" "$cell_lib" "$dir/$side/in/"
    cp -r "$dir/synth/stages" "$dir/$side/in/stages"
    write_job "$dir/$side"
  done

  # the original against the mutant's netlist, then that netlist against the mutant
  local claim_status netlist_status claim_verdict
  check "$dir/claim"
  claim_status=$?
  claim_verdict=$verdict
  check "$dir/netlist"
  netlist_status=$?
  if [ $claim_status -eq 0 ] && [ $netlist_status -eq 0 ]; then
    echo "MUTANT PROOF PASS $name: $claim_verdict"
    return 0
  fi
  echo "MUTANT PROOF FAIL $name: original against mutant exit $claim_status, $claim_verdict"
  [ $netlist_status -eq 0 ] || echo "  mutant netlist against mutant exit $netlist_status, $verdict"
  return 1
}

mkdir -p "$out"
failed=0
for name in "$@"; do
  prove "$name" || failed=$((failed + 1))
done

if [ $failed -eq 0 ]; then
  echo "MUTANT PROOFS PASS: $# of $# proved"
else
  echo "MUTANT PROOFS FAIL: $failed of $# not proved"
  exit 1
fi
