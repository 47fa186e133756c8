#!/bin/sh
# datapath unit bench on model vectors, output in build/dp/unit
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/dp/unit
mkdir -p "$out"
cd "$out"

python3 "$root/tests/unit/datapath_vectors.py" directed directed 4 1 6
python3 "$root/tests/unit/datapath_vectors.py" directed_round round 4 2 1
python3 "$root/tests/unit/datapath_vectors.py" directed_sat sat 4 3 1
python3 "$root/tests/unit/datapath_vectors.py" awgn awgn 4 4 4
python3 "$root/tests/unit/datapath_vectors.py" random random 4 5 400
python3 "$root/tests/unit/datapath_vectors.py" reset reset 4 6 400
python3 "$root/tests/unit/datapath_vectors.py" directed_d3 directed_d3 3 7 6
python3 "$root/tests/unit/datapath_vectors.py" reset reset_d3 3 8 400

sources="$root/rtl/tpd_front.sv $root/rtl/tpd_sorter.sv $root/rtl/tpd_list_join.sv $root/rtl/tpd_list_order.sv $root/rtl/tpd_pattern.sv $root/rtl/tpd_merge.sv"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module datapath_bench -Mdir depth4 -o bench "$root/tests/unit/datapath_bench.sv" $sources > depth4.log
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module datapath_bench -GLIST_DEPTH=3 -Mdir depth3 -o bench "$root/tests/unit/datapath_bench.sv" $sources > depth3.log

rm -f results.log
for prefix in directed round sat awgn random reset; do
  depth4/bench +prefix=$prefix >> results.log
done
for prefix in directed_d3 reset_d3; do
  depth3/bench +prefix=$prefix >> results.log
done
grep -E "^(PASS|FAIL|ERROR)" results.log
test "$(grep -c "^PASS" results.log)" -eq 8
