#!/bin/sh
# Usage: scripts/mutant_replay.sh [OUT]
# Builds the bench at LANES 4 as make bench does, once on the RTL and once
# for each tile mutant below, with the mutant in tile 0 alone as the
# sign-off mutant check places it. The test named for each mutant must pass
# on the RTL and fail on the mutant. Exits 1 on any other outcome.
set -u
out=${1:-build/mutant_replay}
mkdir -p "$out"

# MUTANTS AND THE RUN THAT CATCHES EACH
# Each tests/cases/mutants/NUMBER.sed edits one file of designs/tile.json.
replays="24 mce_tile.sv table_reset
95 mce_tile_tables.sv table_reset
98 mce_tile_tables.sv table_reset"

# SOURCES
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram="$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
engine_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/engine.json"))["files"]))')
tile_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/tile.json"))["files"] if not f.endswith("_pkg.sv")))')
tile_modules=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $tile_files)

build() {
  folder=$1
  shift
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module mce_tb \
    +define+FUNCTIONAL +define+MCE_LANES=4 -Mdir "$folder" -o Vmce_tb \
    "$@" $sram tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_tiehi.v tb/cells/sg13g2_tielo.v tb/mce_tb.sv > "$folder/build.log" 2>&1 \
    || { tail -30 "$folder/build.log"; return 1; }
}

# Prints PASS or FAIL, the bench's own verdict, or ERROR when it gave none.
verdict() {
  folder=$1
  test=$2
  timeout 120 "$folder/Vmce_tb" +test="$test" +period_ns=7.518 > "$folder/$test.log" 2>&1
  last=$(grep -E '^BENCH (PASS|FAIL)' "$folder/$test.log" | tail -n 1)
  case $last in
    "BENCH PASS") echo PASS ;;
    "BENCH FAIL") echo FAIL ;;
    *) echo ERROR ;;
  esac
}

# The mutated tile and its submodules take the suffix _mutant, and the
# engine's tile 0 instantiates that copy.
mutant_sources() {
  folder=$1
  number=$2
  target=$3
  rename=$(for module in $tile_modules; do printf 's/\\b%s\\b/%s_mutant/g;' "$module" "$module"; done)
  mkdir -p "$folder/rtl"
  for file in $tile_files; do
    name=$(basename "$file")
    if [ "$name" = "$target" ]; then
      sed -f "tests/cases/mutants/$number.sed" "$file" > "$folder/rtl/edited.sv"
      if cmp -s "$file" "$folder/rtl/edited.sv"; then
        echo "mutant $number: tests/cases/mutants/$number.sed changes nothing in $file" >&2
        return 1
      fi
      sed "$rename" "$folder/rtl/edited.sv" > "$folder/rtl/$name"
      rm "$folder/rtl/edited.sv"
    else
      sed "$rename" "$file" > "$folder/rtl/$name"
    fi
  done
  sed 's/^  mce_tile u_tile0 (/  mce_tile_mutant u_tile0 (/' rtl/mce_engine.sv > "$folder/rtl/mce_engine_tile0.sv"
  for file in $engine_files; do
    if [ "$file" = rtl/mce_engine.sv ]; then
      echo "$folder/rtl/mce_engine_tile0.sv"
    else
      echo "$file"
    fi
  done
  for file in $tile_files; do
    echo "$folder/rtl/$(basename "$file")"
  done
}

status=0

# UNMUTATED RTL
mkdir -p "$out/rtl"
# shellcheck disable=SC2086
build "$out/rtl" $engine_files || exit 1
for test in $(echo "$replays" | awk '{print $3}' | sort -u); do
  result=$(verdict "$out/rtl" "$test")
  echo "rtl: $test $result"
  [ "$result" = PASS ] || status=1
done

# MUTANTS
echo "$replays" | {
  failed=0
  while read -r number target test; do
    folder=$out/$number
    rm -rf "$folder"
    mkdir -p "$folder"
    if ! sources=$(mutant_sources "$folder" "$number" "$target"); then
      echo "mutant $number: ERROR, not applied"
      failed=1
      continue
    fi
    # shellcheck disable=SC2086
    if ! build "$folder" $sources; then
      echo "mutant $number: ERROR, build failed"
      failed=1
      continue
    fi
    result=$(verdict "$folder" "$test")
    echo "mutant $number: $test $result"
    [ "$result" = FAIL ] || failed=1
  done
  [ "$failed" -eq 0 ]
} || status=1

[ "$status" -eq 0 ] && echo "mutant replay: every mutant caught" || echo "mutant replay: FAIL"
exit "$status"
