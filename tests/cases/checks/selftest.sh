#!/usr/bin/env bash
set -u
cases=$RSM_ROOT/tests/cases/checks
out=$CHECKS_BUILD
mkdir -p "$out"
passed=0
failed=0

# $1 case, $2 PASS or a text that the FAIL line must hold, then the command
expect() {
  local name=$1 wanted=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local result
  result=$(grep -E '^[a-z ]+: (PASS|FAIL)' "$out/$name.log" | tail -n 1)
  local good=0
  if [ "$wanted" = PASS ]; then
    [ $status -eq 0 ] && [[ $result == *": PASS"* ]] && good=1
  else
    [ $status -ne 0 ] && [[ $result == *": FAIL"* ]] && [[ $result == *"$wanted"* ]] && good=1
  fi
  if [ $good -eq 1 ]; then
    passed=$((passed + 1))
    echo "selftest $name: as expected: $result"
  else
    failed=$((failed + 1))
    echo "selftest $name: NOT as expected (wanted ${wanted}, exit $status): ${result:-no result line}"
  fi
}

# build a mutated input, or count the case as failed
prepare() {
  local name=$1
  shift
  if ! "$@" > "$out/$name.prepare.log" 2>&1; then
    failed=$((failed + 1))
    echo "selftest $name: could not build its input, see $out/$name.prepare.log"
    return 1
  fi
}

tcl=(openroad -exit -no_init -threads "$THREADS")

# clock tree: four delay cells in front of one macro clock pin
if prepare clock_delayed env CHECK_DB="$CHECK_DB" OUTPUT_DB="$out/clock_delayed.odb" \
    "${tcl[@]}" "$cases/delay_clock_pin.tcl"; then
  pin=$(cat "$out/clock_delayed.odb.pin")
  expect clock_delayed "at $pin" env CHECK_DB="$out/clock_delayed.odb" SPEF= \
    "${tcl[@]}" "$RSM_ROOT/scripts/check_clock_tree.tcl"
fi

# clock trunks: the clk net loses its rule
if prepare trunk_rule_dropped env CHECK_DB="$CHECK_DB" OUTPUT_DB="$out/trunk_rule_dropped.odb" \
    "${tcl[@]}" "$cases/drop_trunk_rule.tcl"; then
  expect trunk_rule_dropped "1 trunks without clock_double" env CHECK_DB="$out/trunk_rule_dropped.odb" \
    "${tcl[@]}" "$RSM_ROOT/scripts/check_clock_ndr.tcl"
fi

# clock trunks on a small routed design, with and without one trunk routed narrow
rm -f "$out"/ndr_tiny_*.odb "$out"/ndr_taper_*.odb
for variant in good narrow; do
  narrow=()
  wanted=PASS
  if [ $variant = narrow ]; then
    narrow=(NARROW_NET=clk_root)
    wanted="trunk segments under double width"
  fi
  if prepare ndr_tiny_$variant env "${narrow[@]}" OUTPUT_DB="$out/ndr_tiny_$variant.odb" \
      "${tcl[@]}" "$cases/ndr_tiny.tcl"; then
    expect ndr_tiny_$variant "$wanted" env CHECK_DB="$out/ndr_tiny_$variant.odb" CLOCK_PORTS=clk \
      "${tcl[@]}" "$RSM_ROOT/scripts/check_clock_ndr.tcl"
  fi
done

# clock trunks: one default-width piece at a pin of the good design, inside the pin's
# taper box on Metal2 (taper), leaving it on Metal2, and inside it on Metal3; and a piece
# from pin to pin of the same trunk, with the two boxes meeting (taper) and apart (narrow)
for variant in Metal2:1.0:inside:PASS:- Metal2:8.0:leaving:narrow:- Metal3:1.0:metal3:narrow:- \
    Metal2:4.0:two_pins:PASS:4.0 Metal2:9.0:two_pins_apart:narrow:9.0; do
  IFS=: read -r layer length name verdict partner <<< "$variant"
  wanted=PASS
  [ "$verdict" = narrow ] && wanted="1 trunk segments under double width"
  partner_env=""
  [ "$partner" != - ] && partner_env="TAPER_PARTNER_DY=$partner"
  if [ -f "$out/ndr_tiny_good.odb" ] && prepare ndr_taper_$name bash -c \
      "env INPUT_DB=$out/ndr_tiny_good.odb OUTPUT_DEF=$out/ndr_taper_$name.def TAPER_LAYER=$layer \
         TAPER_LENGTH=$length $partner_env ${tcl[*]} $cases/ndr_taper_piece.tcl && \
       env INPUT_DEF=$out/ndr_taper_$name.def OUTPUT_DB=$out/ndr_taper_$name.odb ${tcl[*]} $cases/def_to_db.tcl"; then
    expect ndr_taper_$name "$wanted" env CHECK_DB="$out/ndr_taper_$name.odb" CLOCK_PORTS=clk \
      "${tcl[@]}" "$RSM_ROOT/scripts/check_clock_ndr.tcl"
  elif [ ! -f "$out/ndr_tiny_good.odb" ]; then
    failed=$((failed + 1))
    echo "selftest ndr_taper_$name: no ndr_tiny_good.odb to start from"
  fi
done

# electromigration: currents on the database's own TopMetal1 straps, under and over
em_check=(openroad -python -exit "$RSM_ROOT/scripts/check_em.py" --db "$CHECK_DB" --lef "$CHECK_LEF")
for variant in 0.5:em_under 1.5:em_over; do
  name=${variant#*:}
  mkdir -p "$out/$name"
  if prepare $name openroad -python -exit "$cases/em_rows.py" --db "$CHECK_DB" --out "$out/$name" \
      --ratio ${variant%%:*}; then
    wanted=PASS
    [ $name = em_over ] && wanted="TopMetal1 at 1.500 of the limit"
    expect $name "$wanted" "${em_check[@]}" --ir "$out/$name"
  fi
done

# electromigration: files that the parser must refuse
expect em_unknown_column "unknown column ['Width']" "${em_check[@]}" --ir "$cases/em_unknown_column"
expect em_unknown_layer "unknown layer Metal9" "${em_check[@]}" --ir "$cases/em_unknown_layer"
expect em_bad_line "line not parsed" "${em_check[@]}" --ir "$cases/em_bad_line"
expect em_missing_vss "VSS.current.csv" "${em_check[@]}" --ir "$cases/em_missing_vss"

# ir and em report: sign-off's files with one of them cut short or missing
signoff_copy() {
  local name=$1 source
  source=$(cd "$SIGNOFF_OUT" && pwd) || return 1
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name/ir" "$out/$name/bench"
  ln -s "$source/report.json" "$out/$name/report.json"
  ln -s "$source"/bench/run.*.log "$out/$name/bench/"
  ln -s "$source"/ir/* "$out/$name/ir/"
}
report=(openroad -python -exit "$RSM_ROOT/scripts/report_ir_em.py" --config "$RSM_ROOT/signoff/rsm.toml"
  --db "$CHECK_DB" --lef "$CHECK_LEF")
for variant in lines:report_rows_cut bytes:report_line_cut; do
  name=${variant#*:}
  if prepare $name signoff_copy $name; then
    rm "$out/$name/ir/VSS.current.csv"
    if [ ${variant%%:*} = lines ]; then
      head -n 300000 "$SIGNOFF_OUT/ir/VSS.current.csv" > "$out/$name/ir/VSS.current.csv"
      wanted="299999 rows, the solver's log has"
    else
      head -c 20000000 "$SIGNOFF_OUT/ir/VSS.current.csv" > "$out/$name/ir/VSS.current.csv"
      wanted="the last line is cut off"
    fi
    expect $name "$wanted" "${report[@]}" --signoff "$out/$name" --out "$out/$name.txt"
  fi
done
if prepare report_no_voltage signoff_copy report_no_voltage; then
  rm "$out/report_no_voltage/ir/VSS.voltage.csv"
  expect report_no_voltage "cannot read" "${report[@]}" --signoff "$out/report_no_voltage" \
    --out "$out/report_no_voltage.txt"
fi

total=$((passed + failed))
if [ $failed -eq 0 ]; then
  echo "checks selftest: PASS $passed of $total cases as expected"
else
  echo "checks selftest: FAIL $failed of $total cases not as expected"
  exit 1
fi
