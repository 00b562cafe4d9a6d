#!/usr/bin/env bash
# Mutant equivalence proofs: ./run.sh [91] [97], all by default; exits 1 unless each named mutant is proved
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work="$here/../../build/formal_mutants"
cd "$here"
./make_mutants.sh || exit 1

# run one sby task and print its status word (PASS, FAIL, UNKNOWN, ERROR)
run_task() {
  local file=$1 task=$2 folder="$work/${1%.sby}_$2"
  sby -f -d "$folder" "$file" "$task" > "$folder.log" 2>&1
  if [ -f "$folder/status" ]; then
    awk '{print $1; exit}' "$folder/status"
  else
    echo ERROR
  fi
}

status=0
for mutant in "${@:-91 97}"; do
  case $mutant in
    91) file=context_state_91.sby ;;
    97) file=ready_queue_97.sby ;;
    *) echo "run: no proof for mutant $mutant"; status=1; continue ;;
  esac

  proof=$(run_task "$file" proof)
  caught=$(run_task "$file" caught)
  echo "mutant $mutant: miter $proof, same miter on a caught mutant $caught"
  if [ "$proof" != PASS ] || { [ "$caught" != FAIL ] && [ "$caught" != UNKNOWN ]; }; then
    status=1
  fi

  # The unit miter of 91 assumes that the block selects and issues context 199 only after admitting it. No proof
  # here covers that, so the mutant stays undecided.
  if [ "$mutant" = 91 ]; then
    echo "mutant 91: undecided, the environment assumptions of the unit miter are not proved"
    status=1
  fi
done

exit $status
