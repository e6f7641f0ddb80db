#!/bin/sh
# Expected failure of a check

message=$1
shift
echo "expect_failure: $* (must fail with '$message')"

# Run the check
output=$("$@" 2>&1)
status=$?

# Judge the outcome
if [ "$status" -eq 0 ]; then
  echo "$output"
  echo "expect_failure: FAIL: the check passed on a bad input"
  exit 1
fi
case $output in
  *"$message"*) ;;
  *)
    echo "$output"
    echo "expect_failure: FAIL: exit $status without '$message'"
    exit 1
    ;;
esac
echo "expect_failure: failed as expected (exit $status)"
