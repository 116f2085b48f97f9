#!/bin/sh
# scripts/run_check.sh NAME LOG [--status N|nonzero] [--need FILE]... [--expect TEXT] -- COMMAND...
# Prints one PASS or FAIL line for the check, with the last line of its log.

name=$1
log=$2
shift 2
expected=0
missing=""
wanted=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    --status) expected=$2; shift 2 ;;
    --need) [ -s "$2" ] || missing="$missing $2"; shift 2 ;;
    --expect) wanted=$2; shift 2 ;;
    *) echo "FAIL $name: unknown option $1"; exit 1 ;;
  esac
done
[ "$1" = "--" ] && shift
if [ $# -eq 0 ]; then
  echo "FAIL $name: no command"
  exit 1
fi

mkdir -p "$(dirname "$log")"
if [ -n "$missing" ]; then
  echo "missing:$missing" > "$log"
  echo "FAIL $name: missing$missing"
  exit 1
fi

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ -n "$wanted" ] && grep -qF -- "$wanted" "$log"; then
  last=$(grep -F -- "$wanted" "$log" | head -1 | cut -c1-200)
else
  last=$(grep -v '^[[:space:]]*$' "$log" | tail -1 | cut -c1-200)
fi
case $expected in
  nonzero) [ "$status" -ne 0 ] ; matched=$? ;;
  *) [ "$status" -eq "$expected" ] ; matched=$? ;;
esac
if [ "$matched" -eq 0 ] && [ -n "$wanted" ] && ! grep -qF -- "$wanted" "$log"; then
  echo "FAIL $name (exit $status, ${seconds} s): the log lacks '$wanted'; log $log"
  exit 1
fi
if [ "$matched" -eq 0 ]; then
  echo "PASS $name (${seconds} s): $last"
  exit 0
fi
echo "FAIL $name (exit $status, expected $expected, ${seconds} s): $last; log $log"
exit 1
