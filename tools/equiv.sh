#!/bin/sh
# tools/equiv.sh NETLIST WORK_DIR
# Exits 0 on a proof, 1 on a difference and 2 on anything else, so that a run
# without an answer never reads as either.

netlist=$1
work=$2
budget=${EQUIV_BUDGET:-1200}

fail() {
  echo "equiv: $*"
  exit 2
}

[ $# -eq 2 ] || fail "usage: tools/equiv.sh NETLIST WORK_DIR"
for name in DESIGN QUEUE_DEPTH RTL_FILES EQUIV_LIBERTY EQUIV_STAGES; do
  eval "value=\${$name:-}"
  [ -n "$value" ] || fail "$name is not set"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -d "$EQUIV_STAGES" ] || fail "no synthesis stages in $EQUIV_STAGES"
for file in $RTL_FILES $EQUIV_LIBERTY; do
  [ -s "$file" ] || fail "cannot read $file"
done
command -v gatesyn > /dev/null || fail "gatesyn is not installed"
command -v eqcheck > /dev/null || fail "eqcheck is not installed"

# eqcheck refuses paths through a symbolic link and inputs beside its job, so it
# runs in the resolved folder with every input one level below
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd -P) || fail "cannot enter $work"
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# reference without the scan outputs, which the RTL ties low
libraries=""
for file in $EQUIV_LIBERTY; do
  libraries="$libraries --lib $file"
done
TMPDIR=/tmp gatesyn ref --top "$DESIGN" -G QUEUE_DEPTH="$QUEUE_DEPTH" --threads 4 $libraries \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES \
  > "$work/out/ref.log" 2>&1 || fail "the reference was not written, see $work/out/ref.log"
[ -s "$work/in/ref.v" ] || fail "empty reference"

# netlist copy without the scan_out port, its net kept as a wire
perl -0pe '
  s{^(module\s+'"$DESIGN"'\s*\()(.*?)(\);)}{my ($head, $ports, $tail) = ($1, $2, $3); $ports =~ s/\bscan_out\b\s*,\s*|\s*,\s*\bscan_out\b\s*$//s; "$head$ports$tail"}sme;
  s{^(\s*)output\s+\[15:0\]\s+scan_out\s*;}{$1wire [15:0] scan_out;}m;
' "$netlist" > "$work/in/net.v" || fail "cannot copy $netlist"
grep -q "^ *wire \[15:0\] scan_out;" "$work/in/net.v" || fail "scan_out was not taken off the netlist copy"
if perl -0ne 'exit(/^module\s+'"$DESIGN"'\s*\(([^;]*)\);/m && $1 =~ /\bscan_out\b/ ? 0 : 1)' "$work/in/net.v"; then
  fail "scan_out is still in the port list of the netlist copy"
fi
cp -r "$EQUIV_STAGES" "$work/in/stages" || fail "cannot copy $EQUIV_STAGES"

# job
liberty=""
for file in $EQUIV_LIBERTY; do
  liberty="$liberty${liberty:+, }'$file'"
done
script_dir=$(dirname "$0")
sed -e "s|@TOP@|$DESIGN|g" -e "s|@LIBERTY@|$liberty|" -e "s|@BUDGET@|$budget|" \
  "$script_dir/equiv_job.yaml" > "$work/job.yaml" || fail "cannot write the job"

cd "$work" || fail "cannot enter $work"
timeout $((budget + 300)) eqcheck --config job.yaml > out/eqcheck.out 2>&1
status=$?
grep "Verdict:" out/eqcheck.out | tail -1
case $status in
  0) echo "equiv: $netlist equals the RTL" ; exit 0 ;;
  1) echo "equiv: $netlist differs from the RTL, see $work/out" ; exit 1 ;;
  *) echo "equiv: no proof (eqcheck exit $status), see $work/out" ; exit 2 ;;
esac
