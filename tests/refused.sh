# refused LABEL REASON COMMAND...: the command must fail and print the reason. It counts into
# the sourcing test's passed and calls its miss.
refused() {
  label=$1
  reason=$2
  shift 2
  output=$("$@" 2>&1)
  code=$?
  if [ $code -eq 0 ]; then
    miss "$label: accepted"
  elif ! echo "$output" | grep -qF "$reason"; then
    miss "$label: exit $code without '$reason': $output"
  else
    passed=$((passed + 1))
  fi
}
