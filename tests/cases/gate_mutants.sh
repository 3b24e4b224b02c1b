#!/bin/bash
# ============================================================================
# gate_mutants.sh   Mutants of the SRAM macro clock gates
# ============================================================================
# Each mutant edits a copy of the SRAM wrappers under WORK and runs the
# bench runs of RUNS, built with the sign-off's own command line (read from
# BENCH, the bench folder of a sign-off run). With --equivalent, one mutant
# that changes nothing is added, and the result must be FAIL.
#
# A mutant counts as caught when one of its runs ends otherwise than the
# unchanged design's: a different last BENCH line, list of MISS lines or
# exit status, a crash or a time-out. A mutant that does not build fails
# the script. KEEP=1 keeps the object folders.
#
# The runs reach every store: workload and ring_load load and read the
# pattern and script stores, ring_load also reads the tags table over the
# ring, tags fills and reads the table, and nak_replay reads the replay
# data and index back.
#
# Mutants that change no output of the block, so that no run of this
# script can catch them:
# - enable tied to 1: the macro is clocked in every cycle, as in release
#   1.3, and with ce_in low it does nothing at an edge.
# - test_enable tied to 0: the gate then follows ce_in in scan shift, and
#   the macro clock pins miss most shift edges. The SRAM clock pin check of
#   the scan shift simulation catches it on the layout netlist (make
#   scanshift, and make scanshift-sram-case with every gate's SE tied low).
# - read_done on the gated macro clock: read_done then stays high until
#   the macro's next access, but the gated macro holds its output, so
#   rd_out reloads the word it already has (all 12 bench runs agree).

set -u
sources=${SOURCES:-.}
bench=${BENCH:-build/signoff/bench/bench}
work=${WORK:-build/gate_mutants}
threads=${THREADS:-4}
jobs=${JOBS:-4}
limit=${LIMIT:-120}
runs=${RUNS:-workload ring_load nak_replay tags}
equivalent=0
[ "${1:-}" = "--equivalent" ] && equivalent=1

wrappers="tpg_sram_256x128.v tpg_sram_256x64.v tpg_sram_256x32.v"
for file in $wrappers; do
  [ -f "$sources/rtl/$file" ] || { echo "FAIL  gate-mutants  no file $sources/rtl/$file"; exit 1; }
done
for file in build.log.cmd compile.log.cmd $(printf 'run.test=%s.log.cmd ' $runs); do
  [ -f "$bench/$file" ] || { echo "FAIL  gate-mutants  no file $bench/$file"; exit 1; }
done

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# name#file#text#replacement, each text found exactly once. Each wrapper
# gets every mutant: 256x128 the pattern and script stores, 256x64 the
# replay data and the tags table, 256x32 the replay index.

mutants=()
for size in 128 64 32; do
  file=tpg_sram_256x$size.v
  mutants+=(
    "w${size}_enable_zero#$file#.enable      (ce_in),#.enable      (1'b0),"
    "w${size}_reads_only#$file#.enable      (ce_in),#.enable      (ce_in & ~we_in),"
    "w${size}_writes_only#$file#.enable      (ce_in),#.enable      (ce_in & we_in),"
    "w${size}_enable_late#$file#.enable      (ce_in),#.enable      (read_done),"
    "w${size}_enable_inverted#$file#.enable      (ce_in),#.enable      (~ce_in),"
    "w${size}_macro_on_read_clk#$file#.clk     (macro_clk),#.clk     (read_clk),"
  )
done
if [ $equivalent -eq 1 ]; then
  mutants+=("equivalent#tpg_sram_256x64.v#.enable      (ce_in),#.enable      (1'b1),")
fi

# ----------------------------------------------------------------------------
# Build and runs of one copy
# ----------------------------------------------------------------------------
# The sign-off's command lines are taken as they stand, with the wrappers'
# folder and the object folder moved to the copy. The other sources, the
# bench and the sign-off's models stay where the command lines have them.

root=$(pwd)
case $work in /*) ;; *) work=$root/$work;; esac
bench_root=$(sed -n 's/^cd \([^ ]*\) && .*/\1/p' "$bench/build.log.cmd")
build_command=$(sed 's/^cd [^ ]* && //' "$bench/build.log.cmd")
compile_flags=$(sed 's/.*make -s -C obj -f Vbench.mk //; s/-j *[0-9]* *//' "$bench/compile.log.cmd")
build_threads=$(( threads / jobs > 0 ? threads / jobs : 1 ))
object_path=$(echo "$build_command" | sed 's/.*--Mdir \([^ ]*\) .*/\1/')
[ -n "$bench_root" ] && [ "$object_path" != "$build_command" ] \
  || { echo "FAIL  gate-mutants  $bench/build.log.cmd has no cd or no --Mdir"; exit 1; }

run_copy() {
  local name=$1 copy=$work/$1 test command status
  command=${build_command//$object_path/$copy/obj}
  command=${command//$bench_root\/rtl/$copy/src/rtl}
  # The copy's wrappers must be the ones built.
  if echo "$command" | grep -q "$bench_root/rtl"; then echo build > "$copy/verdict"; return; fi
  ( cd "$bench_root" && eval "$command" && make -s -C "$copy/obj" -f Vbench.mk $compile_flags -j "${2:-$build_threads}" ) \
    > "$copy/build.log" 2>&1 || { echo build > "$copy/verdict"; return; }
  for test in $runs; do
    command=$(sed 's/^cd [^ ]* && //' "$bench/run.test=$test.log.cmd")
    command=${command//$object_path/$copy/obj}
    # shellcheck disable=SC2086
    ( cd "$bench_root" && timeout "$limit" $command ) > "$copy/$test.log" 2>&1
    status=$?
    echo $status > "$copy/$test.status"
    { echo "exit $status"; grep -h '^BENCH ' "$copy/$test.log" | tail -1; grep -ho 'MISS .*' "$copy/$test.log" | sort; } \
      > "$copy/$test.outcome"
  done
  [ "${KEEP:-0}" = 1 ] || rm -rf "$copy/obj"
  echo done > "$copy/verdict"
}

make_copy() {
  local name=$1 file=$2 text=$3 replacement=$4 copy=$work/$1
  rm -rf "$copy" && mkdir -p "$copy/src"
  cp -r "$sources/rtl" "$copy/src/rtl"
  [ -z "$file" ] && return 0
  python3 - "$copy/src/rtl/$file" "$text" "$replacement" <<'EOF' || return 1
import sys
path, text, replacement = sys.argv[1:]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"{path}: '{text}' found {source.count(text)} times")
open(path, "w").write(source.replace(text, replacement))
EOF
}

# ----------------------------------------------------------------------------
# Unchanged design, then the mutants, JOBS at a time
# ----------------------------------------------------------------------------

start=$(date +%s)
mkdir -p "$work"
make_copy base "" "" ""
run_copy base "$threads"
[ "$(cat $work/base/verdict)" = done ] || { echo "FAIL  gate-mutants  unchanged design does not build, see $work/base/build.log"; exit 1; }
for test in $runs; do
  echo "base $(printf '%-20s' $test) $(sed -n 2p $work/base/$test.outcome), $(grep -c '^MISS' $work/base/$test.outcome) listed misses"
done

# JOBS copies are built and run at once, with THREADS shared among them.
for entry in "${mutants[@]}"; do
  IFS='#' read -r name file text replacement <<< "$entry"
  make_copy "$name" "$file" "$text" "$replacement" 2> "$work/$name.edit" || { mkdir -p "$work/$name"; echo edit > "$work/$name/verdict"; continue; }
  run_copy "$name" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
done
wait

result=PASS
for entry in "${mutants[@]}"; do
  name=${entry%%#*}
  verdict=$(cat "$work/$name/verdict" 2>/dev/null)
  label=$(printf '%-25s' "$name")
  if [ "$verdict" = edit ]; then
    echo "$label FAIL  edit not applied: $(tail -1 $work/$name.edit)"; result=FAIL; continue
  elif [ "$verdict" != done ]; then
    echo "$label FAIL  build failed, see $work/$name/build.log"; result=FAIL; continue
  fi
  caught=
  for test in $runs; do
    if [ "$(cat $work/$name/$test.status)" = 124 ]; then caught="$caught $test:time-out"
    elif ! cmp -s "$work/$name/$test.outcome" "$work/base/$test.outcome"; then caught="$caught $test"
    fi
  done
  if [ -n "$caught" ]; then
    first=$(echo $caught | cut -d' ' -f1); first=${first%%:*}
    echo "$label caught  by$caught  ($(sed -n 2p $work/$name/$first.outcome | cut -c1-90))"
  else
    echo "$label survived"; result=FAIL
  fi
done
echo "$result  gate-mutants  ${#mutants[@]} mutants, $(( $(date +%s) - start )) s"
[ $result = PASS ]
