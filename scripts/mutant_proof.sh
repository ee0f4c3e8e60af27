#!/bin/sh
# Usage: scripts/mutant_proof.sh [OUT] [NAME...]
# Proves a mutant unobservable. A tile mutant (a number) goes into
# tests/cases/mutants/tile_miter.sv, which holds the tile and its mutated
# copy, compared whenever wr_valid is high. An engine mutant (e9) goes into
# tests/cases/mutants/bank_miter.sv, which holds bank 14 and the network
# and their mutated copies behind one reset synchronizer, with the macro's
# read port of tests/cases/mutants/sram_read_port.sv. Both copies start
# from zeros and are then driven by any inputs, scan off. The miter goes to
# an AIGER file and the sequential equivalence prover of abc must report it
# equivalent. Tile mutant 24 and bank_early, which the bench catches, must
# not be.
set -u
out=${1:-build/mutant_proof}
shift 2>/dev/null
numbers=${*:-"97 99 101 24 e9 bank_early"}
mkdir -p "$out"

# MUTANTS
# 94 can be named, but the prover leaves it undecided at its default limits.
unit_of() {
  case $1 in
    94|97|99|101|24) echo tile ;;
    e9|bank_early) echo bank ;;
    *) echo "" ;;
  esac
}
expected_of() {
  case $1 in
    24|bank_early) echo different ;;
    *) echo equivalent ;;
  esac
}

# UNITS
tile_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/tile.json"))["files"] if not f.endswith("_pkg.sv")))')
bank_files="rtl/mce_clock_gate.sv rtl/mce_reset_sync.sv rtl/mce_bank.sv rtl/mce_net.sv"

select_unit() {
  case $1 in
    tile)
      files=$tile_files
      target=mce_tile.sv
      models="tb/cells/sg13g2_slgcp_1.v"
      reader_options=""
      join=""
      ;;
    bank)
      files=$bank_files
      target=mce_bank.sv
      models="tb/cells/sg13g2_slgcp_1.v tests/cases/mutants/sram_read_port.sv"
      # The reader cannot take the RTL's concurrent assertions, so they are
      # left out. The miter's output is the property.
      reader_options="--ignore-assertions"
      # Both macros return the same free word at a read
      join="cd bank_miter; connect -set u_mutant_bank.u_sram.read_value u_gold_bank.u_sram.read_value; cd .."
      ;;
  esac
  modules=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $files)
  rename=$(for module in $modules; do printf 's/\\b%s\\b/%s_mutant/g;' "$module" "$module"; done)
}

prove() {
  number=$1
  unit=$(unit_of "$number")
  folder=$out/$number
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  [ -n "$unit" ] || { echo "mutant $number: ERROR, no target file"; return 1; }
  select_unit "$unit"

  # MUTATED COPY
  for file in $files; do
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
read_slang --top ${unit}_miter --single-unit $reader_options -DFUNCTIONAL rtl/mce_pkg.sv $models $files $(for file in $files; do printf '%s ' "$folder/rtl/$(basename "$file")"; done) tests/cases/mutants/${unit}_miter.sv
prep -top ${unit}_miter
flatten
$join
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
