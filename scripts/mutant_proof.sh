#!/bin/sh
# Usage: scripts/mutant_proof.sh [OUT] [NUMBER...]
# Proves a tile mutant unobservable: tests/cases/mutants/tile_miter.sv holds
# the tile and its mutated copy, compared whenever wr_valid is high, both
# starting from zeros and then driven by any inputs, scan off. The miter
# goes to an AIGER file and the sequential equivalence prover of abc must
# report it equivalent. Mutant 24, which the bench catches, must not be.
set -u
out=${1:-build/mutant_proof}
shift 2>/dev/null
numbers=${*:-"97 99 101 24"}
mkdir -p "$out"

# MUTANTS
# 94 can be named, but the prover leaves it undecided at its default limits.
target_of() {
  case $1 in
    94|97|99|101|24) echo mce_tile.sv ;;
    *) echo "" ;;
  esac
}
expected_of() {
  case $1 in
    24) echo different ;;
    *) echo equivalent ;;
  esac
}

tile_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/tile.json"))["files"] if not f.endswith("_pkg.sv")))')
tile_modules=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $tile_files)
rename=$(for module in $tile_modules; do printf 's/\\b%s\\b/%s_mutant/g;' "$module" "$module"; done)

prove() {
  number=$1
  target=$(target_of "$number")
  folder=$out/$number
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  [ -n "$target" ] || { echo "mutant $number: ERROR, no target file"; return 1; }

  # MUTATED COPY
  for file in $tile_files; do
    name=$(basename "$file")
    if [ "$name" = "$target" ]; then
      sed -f "tests/cases/mutants/$number.sed" "$file" > "$folder/edited.sv"
      if cmp -s "$file" "$folder/edited.sv"; then
        echo "mutant $number: ERROR, tests/cases/mutants/$number.sed changes nothing"
        return 1
      fi
      sed "$rename" "$folder/edited.sv" > "$folder/rtl/$name"
    else
      sed "$rename" "$file" > "$folder/rtl/$name"
    fi
  done

  # MITER TO AIGER
  # The clock gates' latches stay as they are, so every clock becomes data
  # sampled on one global step.
  cat > "$folder/miter.ys" <<EOF
read_slang --top tile_miter --single-unit -DFUNCTIONAL rtl/mce_pkg.sv tb/cells/sg13g2_slgcp_1.v $tile_files $(for file in $tile_files; do printf '%s ' "$folder/rtl/$(basename "$file")"; done) tests/cases/mutants/tile_miter.sv
prep -top tile_miter
flatten
setundef -zero -init
memory_nordff
clk2fflogic
opt_clean
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit $folder/miter.aig
EOF
  if ! yosys -q -l "$folder/yosys.log" -s "$folder/miter.ys" > /dev/null 2>&1; then
    echo "mutant $number: ERROR, see $folder/yosys.log"
    return 1
  fi

  # SEQUENTIAL EQUIVALENCE
  # The prover writes what it could not solve into its working folder
  (cd "$folder" && timeout 1200 yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > abc.log 2>&1)
  if grep -q "Networks are equivalent" "$folder/abc.log"; then
    result=equivalent
  elif grep -qi "NOT EQUIVALENT\|asserted in frame\|was asserted" "$folder/abc.log"; then
    result=different
  else
    result=undecided
  fi
  echo "mutant $number: $result ($(grep -o 'Time = *[0-9.]* sec' "$folder/abc.log" | tail -n 1))"
  [ "$result" = "$(expected_of "$number")" ]
}

status=0
for number in $numbers; do
  prove "$number" || status=1
done
[ "$status" -eq 0 ] && echo "mutant proof: every result as expected" || echo "mutant proof: FAIL"
exit "$status"
