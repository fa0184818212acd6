#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(realpath -m "$1")
stub=$here/signoff_stub.sh
failures=0

# SCRATCH COPY
# The layouts and views that the configurations name are small stand-in files.
rm -rf "$work"
mkdir -p "$work/project"
tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$work/project" -xf -
cd "$work/project" || exit 1
for path in build/slice/synth.v build/slice/6_final.def build/slice/pktbuf_slice.gds \
  build/slice/abstract/pktbuf_slice_slow.lib build/slice/abstract/pktbuf_slice_fast.lib \
  build/slice/abstract/pktbuf_slice_typical.lib build/top/synth.v build/top/6_final.def build/top/pktbuf.gds \
  build/top/pktbuf_slice.lef; do
  mkdir -p "$(dirname "$path")"
  echo "stand-in for $path" > "$path"
done
export STUB_LOG=$work/runs.log

# Usage: expect STEP "LEVELS THAT MUST RUN" [MAKE ARGUMENTS]. Both levels are asked for, slice first.
expect() {
  local step=$1 want=$2 got
  shift 2
  : > "$STUB_LOG"
  make --no-print-directory SIGNOFF="$stub" "$@" signoff-slice signoff-top > "$work/$step.log" 2>&1
  got=$(cut -d' ' -f1 "$STUB_LOG" | tr '\n' ' ' | sed 's/ $//')
  if [ "$got" = "$want" ]; then
    echo "CHECK PASS $step: ran [$got]"
  else
    echo "CHECK FAIL $step: ran [$got], not [$want]; see $work/$step.log"
    failures=$((failures + 1))
  fi
}

# Usage: expect_dry STEP "LEVELS THAT MUST BE SHOWN". make -n must run nothing and show the levels' commands.
expect_dry() {
  local step=$1 want=$2 got
  : > "$STUB_LOG"
  make --no-print-directory -n SIGNOFF="$stub" signoff-slice signoff-top > "$work/$step.log" 2>&1
  got=$(sed -n 's/.* run signoff\/\([a-z_]*\)\.toml.*/\1/p' "$work/$step.log" | tr '\n' ' ' | sed 's/ $//')
  if [ "$got" = "$want" ] && [ ! -s "$STUB_LOG" ]; then
    echo "CHECK PASS $step: make -n shows [$got]"
  else
    echo "CHECK FAIL $step: make -n shows [$got], not [$want], or ran $(wc -l < "$STUB_LOG") levels"
    failures=$((failures + 1))
  fi
}

# CASES
expect first "pktbuf_slice pktbuf"
expect unchanged ""
expect_dry dry_unchanged ""

touch rtl/pktbuf_apb_regs.sv build/top/6_final.def
expect dates_only ""

echo "# stand-in change" >> constraints/pktbuf.sdc
expect top_constraints "pktbuf"

echo "stand-in change" >> build/slice/pktbuf_slice.gds
expect slice_layout "pktbuf_slice pktbuf"

echo "pktbuf_slice:drc            stand-in row" >> signoff/pending
expect slice_pending_row "pktbuf_slice"
echo "stand-in-check              a row of our own" >> signoff/pending
expect own_pending_row ""

echo "// stand-in change" >> tb/pktbuf_tb.sv
expect_dry dry_bench "pktbuf_slice pktbuf"
expect bench "pktbuf_slice pktbuf"

echo "# stand-in change" >> constraints/pktbuf.sdc
STUB_VERDICT=FAIL expect top_fails "pktbuf"
expect top_failed_before "pktbuf"
expect top_opened ""

rm build/signoff/pktbuf_slice/report.json
expect slice_report_gone "pktbuf_slice"

expect record "pktbuf_slice pktbuf" SIGNOFF_RECORD=--record
if [ "$(grep -c -- '--record' "$STUB_LOG")" != 2 ]; then
  echo "CHECK FAIL record: the stand-in was not given --record"
  failures=$((failures + 1))
fi
expect recorded "" SIGNOFF_RECORD=--record
expect after_record ""

if [ "$failures" -ne 0 ]; then
  echo "CHECK FAIL signoff_skip: $failures cases"
  exit 1
fi
echo "CHECK PASS signoff_skip: unchanged levels are skipped, changed, failed and unrecorded ones run"
