#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/unit}
jobs=${UNIT_JOBS:-2}
python=${UNIT_PYTHON:-python3}
benches=${*:-bank_ctrl cfg dft_engine dft_lane re_mapper zc_gen short_seq pucch_mod}
passed=0
failed=0
mkdir -p "$out"

selected() {
  [[ " $benches " == *" $1 "* ]]
}

# BUILD
build() {
  local top=$1 list=$2 name=${3:-$1}
  mkdir -p "$out"
  if ! (cd "$root" && verilator --binary --timing -Wno-fatal -j "$jobs" -f "tests/unit/$list" \
        --top-module "$top" -Mdir "$out/$name" --prefix "V$top" "${@:4}") > "$out/$name.build.log" 2>&1; then
    echo "$name: build failed, see $out/$name.build.log"
    failed=$((failed + 1))
    return 1
  fi
}

# RUN
run() {
  local name=$1 test=$2 seed=$3 top=${1%%.*}
  local log="$out/$name.$test.$seed.log"
  (cd "$root" && timeout 300 "$out/$name/V$top" "+test=$test" "+seed=$seed" "${@:4}") > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "PASS $name $test seed $seed"
    passed=$((passed + 1))
  else
    echo "FAIL $name $test seed $seed (see $log)"
    failed=$((failed + 1))
  fi
}

if selected bank_ctrl && build bank_ctrl_tb bank_ctrl.f; then
  for test in flow rotate lanes2 lanes3 lanes4 pause random samebank reset; do
    for seed in 1 2 3; do
      run bank_ctrl_tb $test $seed
    done
  done
fi

if selected cfg && build cfg_tb cfg.f; then
  for test in registers window compute_reset config_reset; do
    for seed in 1 2; do
      run cfg_tb $test $seed
    done
  done
fi

# The vectors come from the reference model, one file a seed, and serve every lane count.
if selected dft_engine; then
  for seed in 1 2; do
    vectors="$out/dft_engine_vectors.$seed.hex"
    if ! (cd "$root" && "$python" tests/unit/dft_engine_vectors.py --seed "$seed" --out "$vectors") \
        > "$out/dft_engine_vectors.$seed.log" 2>&1; then
      echo "FAIL dft_engine_tb vectors seed $seed (see $out/dft_engine_vectors.$seed.log)"
      failed=$((failed + 1))
    fi
  done
  for lanes in 2 3 4; do
    name=dft_engine_tb.lanes$lanes
    if build dft_engine_tb dft_engine.f "$name" "-GLANES=$lanes"; then
      for seed in 1 2; do
        vectors="$out/dft_engine_vectors.$seed.hex"
        if [ -s "$vectors" ]; then
          run "$name" transform "$seed" "+vectors=$vectors" "+verilator+seed+$seed"
        else
          echo "FAIL $name transform seed $seed (no vectors)"
          failed=$((failed + 1))
        fi
      done
    fi
  done
fi

if selected dft_lane && build dft_lane_tb dft_lane.f; then
  for seed in 1 2; do
    vectors="$out/dft_lane_vectors.$seed.hex"
    if (cd "$root" && "$python" tests/unit/dft_lane_vectors.py --seed "$seed" --out "$vectors") \
        > "$out/dft_lane_vectors.$seed.log" 2>&1; then
      run dft_lane_tb butterfly "$seed" "+vectors=$vectors"
    else
      echo "FAIL dft_lane_tb vectors seed $seed (see $out/dft_lane_vectors.$seed.log)"
      failed=$((failed + 1))
    fi
  done
fi

# One build holds the mapper at two, three and four lanes, checked against one another.
if selected re_mapper && build re_mapper_tb re_mapper.f; then
  for test in flow gaps; do
    for seed in 1 2 3; do
      run re_mapper_tb $test $seed "+verilator+seed+$seed"
    done
  done
fi

# The sources take a word a cycle with random gaps, which covers the issue pace of every lane count.
for source in zc_gen short_seq pucch_mod; do
  if selected $source && build ${source}_tb $source.f; then
    for seed in 1 2; do
      vectors="$out/${source}_vectors.$seed.txt"
      if (cd "$root" && "$python" tests/unit/${source}_vectors.py --seed "$seed" --out "$vectors") \
          > "$out/${source}_vectors.$seed.log" 2>&1; then
        run ${source}_tb words "$seed" "+vectors=$vectors"
      else
        echo "FAIL ${source}_tb vectors seed $seed (see $out/${source}_vectors.$seed.log)"
        failed=$((failed + 1))
      fi
    done
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
