#!/bin/bash
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result

# A step's outcome goes to build/ci/NAME.result, since steps run in subshells.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS" > "build/ci/$name.result"
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    echo "FAIL" > "build/ci/$name.result"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:
$(tail -n 20 "$log" | sed 's/^/      /')"
  fi
}

# LANES
function_lane() {
  step function make function
  step latency make latency
  step reset-xsim make reset-xsim
}

flow_lane() {
  step global-place make global-place
  if [ "$(cat build/ci/global-place.result)" = PASS ]; then
    # checks of the placed database
    step place-checks make ci-place &
    step early make early &
    wait
  fi
}

# both lanes side by side
function_lane &
flow_lane &
wait

# SUMMARY
steps=(function latency reset-xsim global-place place-checks early)
passed=0
failed=0
for name in "${steps[@]}"; do
  if [ -f "build/ci/$name.result" ] && [ "$(cat "build/ci/$name.result")" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -f "build/ci/$name.result" ] || echo "FAIL  $name (not run)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
