#!/bin/bash
# Four-state reset check in poppy

usage="usage: tools/four_state.sh [--rtl-dir DIR] [--tb-dir DIR] [--out DIR] [--lanes N] [--seed N] [--threads N]"
rtl_dir=rtl
tb_dir=tb
out=build/four_state/run
lanes=8
seed=1
threads=3
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl-dir) rtl_dir=$2; shift 2 ;;
    --tb-dir) tb_dir=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --lanes) lanes=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

passed=0
failed=0
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}
check() {
  if [ "$1" = ok ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# check the tool and the inputs
missing=""
for tool in poppy python3; do
  command -v $tool > /dev/null || missing="$missing $tool"
done
for file in design.json $tb_dir/four_state_tb.sv $tb_dir/models/fakeram7_2048x39.v $tb_dir/models/ICGx2_ASAP7_75t_L.v \
            $tb_dir/models/AO22x1_ASAP7_75t_L.v; do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  check fail "inputs: missing$missing"
  finish
fi

# list the design's files, with rtl/ taken from the folder given
mkdir -p "$out"
files="$out/files.f"
if ! python3 - "$rtl_dir" "$files" "$tb_dir" 2>&1 <<'EOF'
import json, os, sys
rtl_dir, listing, tb_dir = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open("design.json"))
paths = [os.path.join(rtl_dir, name[len("rtl/"):]) if name.startswith("rtl/") else name for name in design["files"]]
paths += [os.path.join(tb_dir, name) for name in ["models/fakeram7_2048x39.v", "models/ICGx2_ASAP7_75t_L.v",
                                                  "models/AO22x1_ASAP7_75t_L.v", "four_state_tb.sv"]]
missing = [path for path in paths if not os.path.isfile(path)]
if missing:
    sys.exit("missing: " + " ".join(missing))
with open(listing, "w") as out:
    out.write("\n".join(os.path.abspath(path) for path in paths) + "\n")
print(f"{len(design['files'])} design files from {rtl_dir}, top {design['top']}")
EOF
then
  check fail "file list: design.json unreadable or a file is missing"
  finish
fi
check ok "file list: $files"

# Run in four states: the memories and every flop without a reset start unknown.
log="$out/sim.log"
echo "run: poppy sim -f $files --top four_state_tb -G LANES=$lanes --seed $seed"
start=$(date +%s)
timeout 1800 poppy sim -f "$files" --top four_state_tb -G LANES="$lanes" --seed "$seed" --threads "$threads" \
  --build-threads "$threads" 2>&1 | tee "$log" | grep --line-buffered -E '^(reset|check|ring|INFO|four-state)'
status=${PIPESTATUS[0]}
echo "run: exit $status after $(( $(date +%s) - start )) s, log $log"
if [ $status -eq 0 ] && grep -q '^four-state run done' "$log"; then
  check ok "simulation: exit 0"
else
  check fail "simulation: exit $status or no end of run, see $log"
  tail -n 20 "$log"
fi

# count the testbench's own checks
while read -r verdict rest; do
  if [ "$verdict" = PASS ]; then
    check ok "$rest"
  else
    check fail "$rest"
  fi
done < <(grep -E '^(PASS|FAIL) ' "$log")
finish
