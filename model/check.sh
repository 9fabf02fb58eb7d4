#!/bin/bash
# Model checks of the route change protocol and the counter pipelines

set -u
build=${1:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"

# name | model | constant edits | verifier options | expected outcome
variants=$(cat <<'EOF'
protocol|protocol||--symmetry-reduction heuristic|pass
protocol-two-ports|protocol|QUIET_FRAMES=1 ENTRIES=1|--symmetry-reduction heuristic|pass
protocol-no-timer|protocol|TIMEOUT_ENABLED=false PORT_FRAMES=4|--symmetry-reduction heuristic|pass
protocol-early-snapshot|protocol|SNAPSHOT_EARLY=true|--symmetry-reduction heuristic|order: drained while an old-path frame remains
protocol-overlap|protocol|REFUSE_OVERLAP=false|--symmetry-reduction off|order: frame enqueued ahead of an earlier frame
protocol-old-port|protocol|REFUSE_OLD_PORT=false|--symmetry-reduction heuristic|drain: pair armed for two entries
protocol-no-flush|protocol|CANCEL_FLUSH=false|--symmetry-reduction heuristic|ownership: drained event of an earlier use
protocol-zero-test|protocol|SIGNED_TEST=false TIMEOUT_ENABLED=false PORT_FRAMES=3|--symmetry-reduction heuristic|liveness property "deadlock
pipeline-slice|pipeline|PART=1||pass
pipeline-drain|pipeline|PART=2||pass
pipeline-slice-no-forward|pipeline|PART=1 FORWARD_WRITTEN=false||data: a marker beat misses a transfer
pipeline-drain-no-forward|pipeline|PART=2 FORWARD_WRITTEN=false||data:
pipeline-drain-no-recheck|pipeline|PART=2 ARM_RECHECK=false||data: second drained event
pipeline-drain-arm-wins|pipeline|PART=2 CANCEL_WINS=false||ownership: drained event after the cancel
pipeline-drain-zero-test|pipeline|PART=2 SIGNED_TEST=false|parallel|latency: drained event later than the bound
pipeline-drain-notice-bound|pipeline|PART=2 NOTICE_BOUND=3||latency: drained event later than the bound after its notice
pipeline-drain-beat-bound|pipeline|PART=2 BEAT_BOUND=8|parallel|latency: drained event later than the bound after its beat
EOF
)

# Check the tools
for tool in rumur cc; do
  if ! command -v $tool > /dev/null; then
    echo "model: $tool is not installed"
    exit 1
  fi
done

# Write each variant and its verifier source
echo "model: generating $(echo "$variants" | wc -l) verifiers in $build"
while IFS='|' read -r name source edits options expect; do
  model=$build/$name.m
  cp "$here/$source.m" "$model"
  for edit in $edits; do
    constant=${edit%%=*}
    value=${edit#*=}
    if ! grep -q "^  $constant: " "$model"; then
      echo "model: $name: no constant $constant in $source.m"
      exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
  done
  # Search a variant that must fail on one thread, so that its trace repeats,
  # unless it is marked parallel
  count=$threads
  if [ "$expect" != pass ]; then
    count=1
  fi
  case "$options" in
    *parallel*) count=$threads ;;
  esac
  options=${options//parallel/}
  rumur --quiet --threads "$count" --deadlock-detection off $options \
    --output "$build/$name.c" "$model" || exit 1
done <<< "$variants"

# Compile the verifiers, four at a time
echo "model: compiling"
echo "$variants" | cut -d'|' -f1 | xargs -P "$threads" -I{} \
  sh -c "cc -O2 -mcx16 -o '$build/{}' '$build/{}.c' -lpthread || echo 'model: {} failed to compile'" \
  | tee "$build/compile.log"
if [ -s "$build/compile.log" ]; then
  exit 1
fi

# Run them one at a time, each with the thread limit
passed=0
failed=0
summary=$build/summary.txt
printf '%-30s %-8s %12s %9s  %s\n' model result states seconds outcome > "$summary"
while IFS='|' read -r name source edits options expect; do
  log=$build/$name.log
  echo "model: running $name"
  start=$(date +%s.%N)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  states=$(grep -oE '^[[:space:]]*[0-9]+ states' "$log" | tail -1 | tr -dc 0-9)
  message=$(grep -E "Assertion failed|failed:|violated|undefined|error" "$log" \
            | grep -vE "states explored|thread|cover|error\(s\) found|error trace" | head -1 | sed "s/^[[:space:]]*//")

  # Judge: a time-out or a crash is never a pass
  if [ $status -eq 124 ]; then
    result=FAIL
    outcome="time-out after $limit s"
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
      result=PASS
      outcome="no error, every cover reached"
    else
      result=FAIL
      outcome="unexpected: ${message:-exit status $status}"
    fi
  else
    if [ $status -ne 0 ] && grep -qF "$expect" "$log"; then
      result=PASS
      outcome="counterexample as expected: $expect"
    else
      result=FAIL
      outcome="expected \"$expect\", got: ${message:-exit status $status}"
    fi
  fi

  if [ $result = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-30s %-8s %12s %9s  %s\n' "$name" $result "${states:-?}" "$seconds" "$outcome" | tee -a "$summary"
done <<< "$variants"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
