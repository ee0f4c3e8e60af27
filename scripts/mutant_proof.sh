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
#
# Mutant 94 goes into tests/cases/mutants/beta_miter.sv instead: the same two
# tiles, compared at the Booth digit registers of the delta stage whenever
# delta_valid_q is high (the first registers that read in_beta_data_q).
# beta_never, whose beta register never loads outside reset, must fail it.
#
# Mutant 1 (lane 0) is an exhaustive check of one product and acceptance:
# each copy of the tile is synthesized on its own, its Booth digit registers
# made wires (tests/cases/mutants/transparent_dff.v) and every other register
# cut into an input (its Q) and an output (its D). Lane 0's product_scaled_q
# D and accept_move_q D are kept and written as AIGER, and
# scripts/booth_exhaustive.c evaluates both copies over every beta, energy
# change and slot. No pair may have products that a threshold separates.
# digit7 forces the same bit of Booth digit 7 and must end with such pairs.
set -u
out=${1:-build/mutant_proof}
shift 2>/dev/null
numbers=${*:-"97 99 101 24 94 beta_never 1 digit7 e9 bank_early"}
mkdir -p "$out"

# MUTANTS
unit_of() {
  case $1 in
    97|99|101|24) echo tile ;;
    94|beta_never) echo beta ;;
    1|digit7) echo accept ;;
    e9|bank_early) echo bank ;;
    *) echo "" ;;
  esac
}
expected_of() {
  case $1 in
    24|bank_early|beta_never|digit7) echo different ;;
    *) echo equivalent ;;
  esac
}
# Time limit of one prover run, in seconds
limit=${MUTANT_PROOF_LIMIT:-1200}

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
    beta)
      files=$tile_files
      target=mce_tile.sv
      models="tb/cells/sg13g2_slgcp_1.v"
      reader_options=""
      # The miter's compared wires join the copies' registers; the outputs
      # that kept the copies whole are then dropped with their logic
      join="cd beta_miter; connect -set gold_valid u_gold.delta_valid_q"
      for copy in gold mutant; do
        join="$join; connect -set ${copy}_digits[24:17] u_${copy}.delta_beta_negate_q"
        join="$join; connect -set ${copy}_digits[16:8] u_${copy}.delta_beta_one_q"
        join="$join; connect -set ${copy}_digits[7:0] u_${copy}.delta_beta_two_q"
      done
      join="$join; delete -output kept; cd ..; opt_clean"
      ;;
    accept)
      files=$tile_files
      target=mce_tile_lane.sv
      models="tb/cells/sg13g2_slgcp_1.v"
      reader_options=""
      join=""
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

  if [ "$unit" = accept ]; then
    prove_accept
    return
  fi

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
  (cd "$folder" && timeout "$limit" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > abc.log 2>&1)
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

# ACCEPT CHECK
# Both copies are read without renaming, each in its own run of yosys.
# Lane 0's product_scaled_q must reach no register other than lane 0's
# accept registers, and with its accept wire unset it must reach no register
# and no output, so the product acts only through that one decision.
prove_accept() {
  for copy in gold mutant; do
    if [ "$copy" = gold ]; then
      sources=$files
    else
      sources=$(for file in $files; do
        if [ "$(basename "$file")" = "$target" ]; then printf '%s ' "$folder/edited.sv"; else printf '%s ' "$file"; fi
      done)
    fi
    cat > "$folder/$copy.ys" <<EOF
read_slang --top mce_tile --single-unit -DFUNCTIONAL rtl/mce_pkg.sv $models $sources
prep -top mce_tile
flatten
opt_clean

select -set cone w:g_lane?0?.u_lane.product_scaled_q %coe*
select -assert-none @cone %co1 @cone %d c:\$driver\$g_lane?0?.u_lane.accept_* %d
design -save whole
cd mce_tile
connect -unset \\g_lane[0].u_lane.accept
cd ..
select -set cut w:g_lane?0?.u_lane.product_scaled_q %coe*
select -assert-none @cut %co1 @cut %d
select -assert-none @cut o:* %i
design -load whole

techmap -map tests/cases/mutants/transparent_dff.v c:\$driver\$delta_beta_negate_q c:\$driver\$delta_beta_one_q c:\$driver\$delta_beta_two_q
expose -evert-dff t:\$dff
delete -output o:* w:g_lane?0?.u_lane.product_scaled_q.d w:g_lane?0?.u_lane.accept_move_q.d %u %d
opt_clean -purge
memory_map
opt_clean -purge
select -assert-none t:\$dff t:\$aldff t:\$adff t:\$dlatch t:\$mem_v2 t:\$ff
select -assert-count 2 o:*
techmap
opt -fast
aigmap
opt_clean
write_aiger -ascii -symbols $folder/$copy.aag
EOF
    if ! yosys -q -l "$folder/$copy.log" -s "$folder/$copy.ys" > /dev/null 2>&1; then
      echo "mutant $number: ERROR, see $folder/$copy.log"
      return 1
    fi
  done

  # EXHAUSTIVE PRODUCT CHECK
  if ! ${CC:-cc} -O2 -pthread -o "$folder/booth_exhaustive" scripts/booth_exhaustive.c > "$folder/compile.log" 2>&1; then
    echo "mutant $number: ERROR, see $folder/compile.log"
    return 1
  fi
  timeout "$limit" "$folder/booth_exhaustive" "$folder/gold.aag" "$folder/mutant.aag" "${MUTANT_PROOF_THREADS:-8}" \
    > "$folder/exhaustive.log" 2>&1
  case $? in
    0) result=equivalent ;;
    1) result=different ;;
    *) echo "mutant $number: ERROR, see $folder/exhaustive.log"; return 1 ;;
  esac
  if ! grep -q "^result: $result\$" "$folder/exhaustive.log"; then
    echo "mutant $number: ERROR, see $folder/exhaustive.log"
    return 1
  fi
  separating=$(sed -n 's/^pairs separated by a threshold 0 to 4095: //p' "$folder/exhaustive.log")
  seconds=$(sed -n 's/^time: \([0-9.]*\) s.*/\1/p' "$folder/exhaustive.log")
  echo "mutant $number: $result ($separating separating pairs, Time = $seconds sec)"
  [ "$result" = "$(expected_of "$number")" ]
}

status=0
for number in $numbers; do
  prove "$number" || status=1
done
[ "$status" -eq 0 ] && echo "mutant proof: every result as expected" || echo "mutant proof: FAIL"
exit "$status"
