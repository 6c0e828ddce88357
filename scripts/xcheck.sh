#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state reset check of prx_top in Icarus Verilog
# ============================================================================
# Extra arguments go to the simulation as plusargs (for example +xinput=rst_n).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${XCHECK_BUILD:-$root/build/tb/xcheck}
mkdir -p "$build"
cd "$root" || exit 2

verdict() {
  echo "xcheck: $1"
  exit "$2"
}

# Tools
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null 2>&1 || verdict "FAIL, $tool not found" 2
done

# Sources, packages first
[ -f rtl/top/prx_top.sv ] || verdict "FAIL, rtl/top/prx_top.sv is missing" 2
rtl=()
for file in rtl/lib/*.sv rtl/part/*.sv rtl/top/*.sv; do
  [ -f "$file" ] || continue
  if grep -qE '^[[:space:]]*package[[:space:]]' "$file"; then
    rtl=("$file" "${rtl[@]}")
  else
    rtl+=("$file")
  fi
done
models=(rtl/macros/*.v tb/models/*.v)

# Compile
if ! iverilog -g2012 -s prx_xcheck_tb -o "$build/xcheck.vvp" "${rtl[@]}" "${models[@]}" tb/prx_xcheck_tb.sv \
     > "$build/compile.log" 2>&1; then
  grep -m 5 -iE 'error|syntax' "$build/compile.log" >&2
  version=$(iverilog -V 2>&1 | head -n 1)
  verdict "FAIL, $version could not compile the design (see $build/compile.log)" 1
fi

# Simulate
timeout 600 vvp -n "$build/xcheck.vvp" "$@" > "$build/sim.log" 2>&1
status=$?
grep -E '^(unknown|input) ' "$build/sim.log" >&2
line=$(grep -E '^XCHECK (PASS|FAIL)' "$build/sim.log" | tail -n 1)
[ $status -eq 0 ] || verdict "FAIL, vvp ended with status $status (see $build/sim.log)" 1
case "$line" in
  "XCHECK PASS"*) verdict "PASS, ${line#XCHECK PASS: }" 0 ;;
  "XCHECK FAIL"*) verdict "FAIL, ${line#XCHECK FAIL: }" 1 ;;
  *)              verdict "FAIL, the simulation gave no verdict (see $build/sim.log)" 1 ;;
esac
