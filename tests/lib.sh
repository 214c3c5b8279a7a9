# Chebba-PID test harness

# The calling script sets work before it runs a case.
passed=0
failed=0

# Make a temporary work folder
temp_folder() {
  mktemp -d "${TMPDIR:-/tmp}/chebba-$1.XXXXXX"
}

# Record one result line
result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "PASS  $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2: $3"
  fi
}

# Escape a text for use in a pattern
literal() {
  sed 's/[][\\.*^$+?(){}|]/\\&/g' <<< "$1"
}

# Compare a case's exit status and log with the expectation, where the
# expected status "fail" stands for any nonzero one
expect() {
  local name=$1 status=$2 pattern=$3 actual=$4
  if [ "$status" = fail ] && [ "$actual" = 0 ]; then
    result fail "$name" "exit 0, expected a failure (log $work/$name.log)"
  elif [ "$status" != fail ] && [ "$actual" != "$status" ]; then
    result fail "$name" "exit $actual, expected $status (log $work/$name.log)"
  elif ! grep -Eq -- "$pattern" "$work/$name.log"; then
    result fail "$name" "no line matches '$pattern' (log $work/$name.log)"
  else
    result pass "$name"
  fi
}

# Run one case with its output in the work folder, then compare
run_case() {
  local name=$1 status=$2 pattern=$3
  shift 3
  echo "running $name"
  "$@" > "$work/$name.log" 2>&1
  expect "$name" "$status" "$pattern" $?
}
