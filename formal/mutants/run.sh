#!/usr/bin/env bash
# Mutant equivalence proofs: ./run.sh [91] [97], all by default; exits 1 unless each named mutant is proved
# MUTANT_WORK sets the work folder, build/formal_mutants by default.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
export MUTANT_WORK=${MUTANT_WORK:-$(cd "$here/../.." && pwd)/build/formal_mutants}
work=$MUTANT_WORK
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

mutants=("$@")
if [ ${#mutants[@]} = 0 ]; then
  mutants=(91 97)
fi

status=0
for mutant in "${mutants[@]}"; do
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

  # The unit miter of 91 assumes that the block selects and issues context 199 only after admitting it since the
  # last reset. Those assumptions are proved on the units around the context state, and the same proof must fail on
  # an issue unit whose select register keeps its valid bit through a reset.
  if [ "$mutant" = 91 ]; then
    environment=$(run_task context_state_environment.sby proof)
    environment_caught=$(run_task context_state_environment.sby caught)
    echo "mutant 91: miter environment $environment, same proof on a known-bad issue unit $environment_caught"
    if [ "$environment" != PASS ] || [ "$environment_caught" != FAIL ]; then
      status=1
    fi
  fi
done

exit $status
