#!/bin/sh
# =============================================================================
# equiv.sh : equivalence of a layout netlist with the RTL
# =============================================================================
set -eu

# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder with its inputs one folder below.
root=$(pwd -P)
out=$(realpath -m "$EQUIV_OUT")
rm -rf "$out"
mkdir -p "$out/in"

rtl=""
for file in $EQUIV_RTL; do
    rtl="$rtl $(realpath "$file")"
done
libs=""
lib_list=""
for lib in $EQUIV_LIBS; do
    libs="$libs --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done
removed=""
for port in $EQUIV_REMOVE; do
    removed="$removed --remove-port $port"
done
held=""
for pair in $EQUIV_HOLD; do
    held="$held${held:+, }${pair%%=*}: ${pair#*=}"
done

# Reference: the RTL as word-level cells, without the ports that scan rewires
$SYNTH ref --top "$EQUIV_TOP" $libs $removed --findings "$out/in/ref.findings" \
    -o "$out/in/ref.v" $rtl > "$out/ref.log" 2>&1

# Netlist copy with the same ports taken off: each becomes an inner wire
python3 - "$EQUIV_NETLIST" "$out/in/net.v" $EQUIV_REMOVE <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    text, found = re.subn(r'\boutput\s*(\[[^\]]*\])?\s*' + port + r'\s*;', r'wire \1 ' + port + ';', text)
    if not found:
        sys.exit('no output port ' + port + ' in ' + source)
    head = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
    names = [name.strip() for name in head.group(1).split(',') if name.strip() != port]
    text = text[:head.start(1)] + ', '.join(names) + text[head.end(1):]
open(target, 'w').write(text)
PY

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$EQUIV_CLOCK']
constants: {$held}
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL
report_json: report.json
log_file: equiv.log
JOB

cd "$out"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
cd "$root"
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL (exit $status), see $out/run.log"
    exit 1
fi
echo "equivalence: PASS"
