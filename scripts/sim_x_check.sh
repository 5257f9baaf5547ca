#!/bin/sh
# the optional argument is another RTL folder to run instead of rtl/
set -u
cd "$(dirname "$0")/.." || exit 1
rtl=${1:-rtl}
out=${XCHECK_OUT:-build/xcheck}
bench=tb/icarus/viperfish_wbm_xcheck.sv

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "xcheck: $tool not found"; exit 1; }
done
for file in $rtl/wbm_pkg.sv $rtl/viperfish_wbm.sv $bench; do
  [ -f $file ] || { echo "xcheck: $file missing"; exit 1; }
done
ls tb/macros/*.sv tb/cells/*.sv > /dev/null 2>&1 || { echo "xcheck: macro or cell models missing"; exit 1; }

# packages ahead of the modules that import them
packages="$rtl/wbm_pkg.sv $(ls $rtl/*_pkg.sv | grep -v "/wbm_pkg.sv$")"
modules=$(ls $rtl/*.sv | grep -v "_pkg.sv$")

mkdir -p $out
rm -f $out/xcheck.vvp $out/build.log $out/run.log
if ! iverilog -g2012 -s viperfish_wbm_xcheck -o $out/xcheck.vvp $packages $modules tb/macros/*.sv tb/cells/*.sv \
    $bench > $out/build.log 2>&1; then
  grep -v "^ " $out/build.log | head -n 20
  echo "xcheck: FAIL, iverilog could not build the top (log in $out/build.log)"
  exit 1
fi

timeout 1800 vvp -n $out/xcheck.vvp > $out/run.log 2>&1
status=$?
grep "XCHECK" $out/run.log | head -n 20
if [ $status -ne 0 ] || grep -q "XCHECK FAIL" $out/run.log || ! grep -qx "XCHECK PASS" $out/run.log; then
  echo "xcheck: FAIL, exit status $status (log in $out/run.log)"
  exit 1
fi
echo "xcheck: PASS"
