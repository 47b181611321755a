#!/usr/bin/env bash
# ============================================================================
# run_task.sh
# Runs one proof task and checks its verdict
# ============================================================================

set -u

# job, task, PASS or FAIL, and the job's own time limit in seconds
job=$1
task=$2
expect=$3
limit=$4
work=${job}_${task}

# A stop from the outer limit leaves no verdict, so it fails below.
start=$(date +%s)
timeout $((limit + 120)) sby -f "$job.sby" "$task" > "$work.log" 2>&1
seconds=$(($(date +%s) - start))

verdict=NONE
if [ -s "$work/status" ]; then
  verdict=$(awk 'NR == 1 { print $1 }' "$work/status")
fi

trace=$(ls "$work"/engine_*/trace.vcd 2>/dev/null | head -n 1)
failed=$(grep -m 1 -o 'failed assertion .*' "$work.log" | sed 's/^failed assertion //')

# a bad input must also leave a counterexample trace
result=ok
if [ "$verdict" != "$expect" ]; then
  result="expected $expect"
elif [ "$expect" = FAIL ] && [ -z "$trace" ]; then
  result="no counterexample trace"
fi

printf '%-22s %-13s %-8s %5d s  %s\n' "$job" "$task" "$verdict" "$seconds" "$result"
if [ "$expect" = FAIL ] && [ -n "$failed" ]; then
  printf '%-22s %-13s counterexample: %s\n' "" "" "$failed"
fi

[ "$result" = ok ]
