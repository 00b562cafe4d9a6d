#!/usr/bin/env bash
# Writes the original, mutated and known-caught unit copies into $MUTANT_WORK (build/formal_mutants) from the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${MUTANT_WORK:-$root/build/formal_mutants}
out="$work/src"
caught="$work/src_caught"
environment="$work/src_environment"
environment_caught="$work/src_environment_caught"
mkdir -p "$out" "$caught" "$environment" "$environment_caught"

# Gated-clock view
# A flop behind a latch-based gate loads at an edge exactly when the gate enable (enable | reset | test_mode) was
# high in the cycle before, so we write each gated block as a flop on clk with that enable. This keeps the proof at
# one solver step per cycle. Every copy gets the same rewrite.
ready_queue_view='s/always_ff @(posedge entry_clk) begin/always_ff @(posedge clk) if (insert_wake[i] | insert_head[i] | ENTRY_RESET | test_mode) begin/; s/always_ff @(posedge matrix_clk) begin/always_ff @(posedge clk) if (head_valid | wake_valid | reset | test_mode) begin/'
context_state_view='s/always_ff @(posedge entry_clk) begin/always_ff @(posedge clk) if (assign_select[i] | ENTRY_RESET | test_mode) begin/'
admit_view='s/always_ff @(posedge slot_clk) begin/always_ff @(posedge clk) if ((buffer_ready \&\& buffer_write_slot == 1'"'"'(i)) | reset | test_mode) begin/; s/always_ff @(posedge decide_clk) begin/always_ff @(posedge clk) if (decide_load | reset | test_mode) begin/'
issue_view='s/always_ff @(posedge issue_clk) begin/always_ff @(posedge clk) if (selected_valid | reset | test_mode) begin/'

# write rtl/SOURCE as module TARGET into folder with SCRIPT, and fail unless MARKER appears exactly COUNT times
patch_unit() {
  local source=$1 module=$2 target=$3 folder=$4 script=$5 marker=$6 count=$7
  sed -e "s/^module $module\\b/module $target/" -e "$script" "$root/rtl/$source" > "$folder/$target.sv"
  if [ "$(grep -c "^module $target\\b" "$folder/$target.sv")" != 1 ] \
     || [ "$(grep -c -F "$marker" "$folder/$target.sv")" != "$count" ] \
     || grep -q "posedge [a-z]*_clk" "$folder/$target.sv"; then
    echo "make_mutants: patch of $source into $folder/$target.sv did not apply" >&2
    exit 1
  fi
}

# original units
patch_unit sched_ready_queue.sv sched_ready_queue sched_ready_queue_original "$out" \
  "$ready_queue_view; s/ENTRY_RESET/reset/" "posedge clk) if (" 2
patch_unit sched_context_state.sv sched_context_state sched_context_state_original "$out" \
  "$context_state_view; s/ENTRY_RESET/reset/" "posedge clk) if (" 1

# Mutant 91: the reset term of the entry gate of context 199 stuck at 0
patch_unit sched_context_state.sv sched_context_state sched_context_state_mutant "$out" \
  "$context_state_view; s/ENTRY_RESET/(i == 199 ? 1'b0 : reset)/" "(i == 199 ? 1'b0 : reset)" 1

# Mutant 97: the chain-head condition of entry 2 stuck at 1 for stored_entry, stored_woken untouched
patch_unit sched_ready_queue.sv sched_ready_queue sched_ready_queue_mutant "$out" \
  "$ready_queue_view; s/ENTRY_RESET/reset/; s/end else if (insert_head\\[i\\]) begin/end else if (insert_head[i] || i == 2) begin/; s/stored_woken <= 1'b0;/stored_woken <= insert_head[i] ? 1'b0 : stored_woken;/" \
  "insert_head[i] || i == 2" 1

# Known-caught mutants under the mutant names, on which the same miters must fail
# Mutant 2: the constant in 'stored_row[b] <= 1'b0;' inverted in row 20
patch_unit sched_ready_queue.sv sched_ready_queue sched_ready_queue_mutant "$caught" \
  "$ready_queue_view; s/ENTRY_RESET/reset/; s/stored_row\\[b\\] <= 1'b0;/stored_row[b] <= a == 20;/" \
  "stored_row[b] <= a == 20;" 1

# Mutant 17: chain_end_way[1] stuck at 0
patch_unit sched_context_state.sv sched_context_state sched_context_state_mutant "$caught" \
  "$context_state_view; s/ENTRY_RESET/reset/; s/chain_end_way <= complete_way;/chain_end_way <= {1'b0, complete_way[0]};/" \
  "chain_end_way <= {1'b0, complete_way[0]};" 1

# Units around the context state under their own names, for the proof of the miter's environment
patch_unit sched_admit.sv sched_admit sched_admit "$environment" "$admit_view" "posedge clk) if (" 2
patch_unit sched_issue.sv sched_issue sched_issue "$environment" "$issue_view" "posedge clk) if (" 1
patch_unit sched_ready_queue.sv sched_ready_queue sched_ready_queue "$environment" \
  "$ready_queue_view; s/ENTRY_RESET/reset/" "posedge clk) if (" 2
patch_unit sched_context_state.sv sched_context_state sched_context_state "$environment" \
  "$context_state_view; s/ENTRY_RESET/reset/" "posedge clk) if (" 1

# Known-bad issue unit, on which the environment proof must fail: the select register keeps its valid bit through
# a reset, so a context selected before the reset leaves the issue port after it
patch_unit sched_issue.sv sched_issue sched_issue "$environment_caught" \
  "$issue_view; s/selected_valid <= 1'b0;/selected_valid <= select_valid;/" "selected_valid <= select_valid;" 2
