#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_model.sh           Model check of the bank pipeline and its mutants
# ------------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
model=${MODEL:-$root/model/murphi/bank_pipeline.m}
work=${BUILD_DIR:-$root/build/unit_slice_a}/model
threads=3
limit=300
mkdir -p "$work"

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found (apt-get install -y rumur)"
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Variants: name, sed expression, expected outcome
# ------------------------------------------------------------------------------

# Each mutant is a design alternative that the model rejected. The sed must
# change the model, or the variant is reported as a failure.
variants=(
  "correct|s/^//|pass"
  "no_forwarding|s/^  FORWARDING : true;/  FORWARDING : false;/|fail"
  "drain_before_write|s/return fill > 0 \& queue\[0\].barrier \& !stage1.valid \& !stage2.valid;/return fill > 0 \& queue[0].barrier \& !stage2.valid;/|fail"
  "forward_from_stage2|s/next_stage1.forward := stage1.valid \& stage1.address = queue\[0\].address;/next_stage1.forward := stage2.valid \& stage2.address = queue[0].address;/|fail"
  "merge_into_issued|s/if fill > popping then/if fill > 0 then/|fail"
  "merge_past_limit|s/count\[l\] > FIELD_MAX - 2 then/count[l] > FIELD_MAX - 1 then/|fail"
  "one_slot_for_two|s/fill + 2 <= DEPTH/fill < DEPTH/|fail"
)

if [ $# -gt 0 ]; then
  selected=" $* "
else
  selected=""
fi

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

passed=0
failed=0
for variant in "${variants[@]}"; do
  IFS='|' read -r name expression outcome <<< "$variant"
  if [ -n "$selected" ] && [[ "$selected" != *" $name "* ]]; then
    continue
  fi

  source=$work/$name.m
  sed "$expression" "$model" > "$source"
  if [ "$name" != correct ] && cmp -s "$source" "$model"; then
    echo "FAIL $name: the mutation does not apply to the model"
    failed=$((failed + 1))
    continue
  fi

  if ! rumur --threads $threads --deadlock-detection stuttering --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1 \
     || ! gcc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.gcc.log" 2>&1; then
    echo "FAIL $name: the verifier does not build (see $work/$name.*.log)"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  timeout $limit "$work/$name" > "$work/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" | tail -1)
  reason=$(grep -A2 'error trace for the error' "$work/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=$((failed + 1))
  elif [ $status -eq 0 ] && grep -q 'No error found' "$work/$name.log"; then
    result=pass
  elif [ $status -eq 1 ] && grep -q 'error(s) found' "$work/$name.log"; then
    result=fail
  else
    echo "FAIL $name: verifier ended with status $status (see $work/$name.log)"
    failed=$((failed + 1))
    continue
  fi

  if [ $status -ne 124 ]; then
    if [ "$result" = "$outcome" ]; then
      echo "ok   $name: model check ${result}ed as expected ($states, $seconds s) $reason"
      passed=$((passed + 1))
    else
      echo "FAIL $name: model check ${result}ed, expected to $outcome ($states, $seconds s) $reason"
      failed=$((failed + 1))
    fi
  fi
done

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
