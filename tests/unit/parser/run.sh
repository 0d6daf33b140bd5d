#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${PARSER_BUILD:-$ROOT/build/parser}
mkdir -p "$OUT"
verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module syntax_parser_tb -Mdir "$OUT/obj" -o parser_tb \
  "$ROOT/rtl/galah_pkg.sv" "$ROOT/rtl/clock_gate.sv" "$ROOT/tests/cells/ICGx1_ASAP7_75t_L.v" "$ROOT/macros/fakeram_256x64.v" \
  "$ROOT/rtl/neighbor_syntax.sv" "$ROOT/rtl/syntax_parser.sv" "$ROOT/tests/unit/parser/syntax_parser_tb.sv" >"$OUT/build.log" 2>&1
SEEDS=${*:-$(seq 1 16)}
STATUS=0
for SEED in $SEEDS; do
  python3 "$ROOT/tests/unit/parser/gen_vectors.py" "$SEED" "$OUT/v$SEED"
  "$OUT/obj/parser_tb" +vectors="$OUT/v$SEED" +verilator+seed+"$SEED" | tee "$OUT/v$SEED/run.log" | grep -E "PASS|FAIL" || true
  grep -q "PARSER PASS" "$OUT/v$SEED/run.log" || STATUS=1
done
exit $STATUS
