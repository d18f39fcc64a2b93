#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
variant=good
case "${1:-}" in
  "") ;;
  --bad) variant=bad ;;
  *) echo "usage: $0 [--bad]" >&2; exit 2 ;;
esac

out=$root/build/fourstate/$variant
bench=tb/fourstate/ppe_fourstate_tb.sv
time_limit=120
start=$SECONDS

fail() {
  echo "fourstate ($variant): FAIL $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "no $tool"
done
[[ -f $bench ]] || fail "no $bench"
[[ -f rtl/ppe_pkg.sv ]] || fail "no rtl/ppe_pkg.sv"
rm -rf "$out"
mkdir -p "$out"

# sources, with the package first
sources=(rtl/ppe_pkg.sv)
for file in rtl/*.sv; do
  [[ $file == rtl/ppe_pkg.sv ]] || sources+=("$file")
done
sources+=(models/*.sv tb/cells/*.sv)
for file in "${sources[@]}"; do
  [[ -f $file ]] || fail "no $file"
done

# the bad variant takes each faulty copy in place of its RTL file
if [[ $variant == bad ]]; then
  faults=(tests/cases/fourstate_bad/*.sv)
  [[ -f ${faults[0]} ]] || fail "no file in tests/cases/fourstate_bad"
  for fault in "${faults[@]}"; do
    name=$(basename "$fault")
    head -n 1 "$fault" | grep -q 'deliberate test fault' || fail "$fault does not begin with the fault comment"
    found=0
    for index in "${!sources[@]}"; do
      if [[ ${sources[$index]} == rtl/$name ]]; then
        sources[$index]=$fault
        found=1
      fi
    done
    [[ $found == 1 ]] || fail "$fault replaces no file in rtl"
  done
fi
sources+=("$bench")
printf '%s\n' "${sources[@]}" >"$out/sources.txt"

# build; Icarus ignores the concurrent assertions under -gsupported-assertions
iverilog -g2012 -gsupported-assertions -o "$out/fourstate.vvp" -s ppe_fourstate_tb "${sources[@]}" >"$out/build.log" 2>&1
status=$?
[[ $status == 0 ]] || { tail -n 20 "$out/build.log"; fail "iverilog exited with $status, see $out/build.log"; }

# Icarus makes such a process sensitive to the whole vector, which changes no result
unknown=$(grep -v -E '^[^ ]+\.sv:[0-9]+: sorry: constant selects in always_\* processes are not fully supported \(the process will be sensitive to all bits in '"'"'[A-Za-z_0-9.]+\[[0-9]+:[0-9]+\]'"'"'\)\.$' "$out/build.log")
[[ -z $unknown ]] && [[ -s $out/fourstate.vvp ]] || { echo "$unknown" | head -n 20; fail "unexpected build output, see $out/build.log"; }

# run
timeout $time_limit vvp -n "$out/fourstate.vvp" >"$out/run.log" 2>&1
status=$?
[[ $status == 124 ]] && fail "simulation passed the time limit of $time_limit s"
[[ $status == 0 ]] || { tail -n 20 "$out/run.log"; fail "vvp exited with $status, see $out/run.log"; }

# every line is a check or the verdict
check_line='^CHECK point=[a-z_]+ signal=[A-Za-z_0-9.]+ value=[0-9a-z]+ result=(ok|fail)$'
verdict_line='^FOURSTATE (PASS|FAIL) '
unknown=$(grep -v -E "$check_line|$verdict_line" "$out/run.log")
[[ -z $unknown ]] || { echo "$unknown" | head -n 20; fail "unparsed lines in $out/run.log"; }
failed=$(grep -E "$check_line" "$out/run.log" | grep -c 'result=fail$')
verdict=$(grep -E "$verdict_line" "$out/run.log")
[[ $(echo "$verdict" | grep -c .) == 1 ]] || fail "no single verdict in $out/run.log"
[[ $(tail -n 1 "$out/run.log") == "$verdict" ]] || fail "the verdict is not the last line of $out/run.log"
[[ $verdict =~ ^FOURSTATE\ (PASS|FAIL)\ checks=([0-9]+)\ errors=([0-9]+)$ ]] || fail "unparsed verdict: $verdict"
result=${BASH_REMATCH[1]}
checks=${BASH_REMATCH[2]}
errors=${BASH_REMATCH[3]}

# each point must report every output
signals="hdr_ready res_tvalid tbl0_req_valid tbl1_req_valid ring_out_valid"
for engine in 0 1 2 3 4 5 6 7; do
  for port in res_ready res_valid lkp_req slot_free res_data; do
    signals+=" u_engine_$engine.$port"
  done
done
missing=0
for point in in_reset after_release after_idle; do
  for signal in $signals; do
    grep -q -E "^CHECK point=$point signal=$signal value=" "$out/run.log" || { echo "missing: $point $signal"; missing=$((missing + 1)); }
  done
done

grep -E 'result=fail$' "$out/run.log" | grep -v 'point=every_cycle' | head -n 20
echo "fourstate ($variant): $(grep -c 'point=every_cycle.*result=fail$' "$out/run.log") failures printed from the cycle-by-cycle checks"
echo "fourstate ($variant): $checks checks, $errors errors, $((SECONDS - start)) s"
[[ $missing == 0 ]] || fail "$missing outputs were not reported"
[[ $result == PASS && $errors == 0 && $failed == 0 ]] || fail "unknown or wrong outputs, see $out/run.log"
echo "fourstate ($variant): PASS"
