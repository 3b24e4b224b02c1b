#!/bin/bash
# ============================================================================
# rollover_mutants.sh   Mutants of the replay-number rollover logic
# ============================================================================
# Each mutant edits a copy of the changed sources under WORK and runs the
# bench's nak_replay run, built with the sign-off's own command line (read
# from BENCH, the bench folder of a sign-off run). With --equivalent, one
# mutant that changes nothing is added, and the result must be FAIL.
#
# A mutant counts as caught when its run ends otherwise than the unchanged
# design's: a different last BENCH line or list of MISS lines, a crash or a
# time-out. While the unchanged design passes, this is the sign-off's rule.

set -u
sources=${SOURCES:-.}
bench=${BENCH:-build/signoff/bench/bench}
work=${WORK:-build/rollover_mutants}
threads=${THREADS:-4}
jobs=${JOBS:-4}
limit=${LIMIT:-120}
equivalent=0
[ "${1:-}" = "--equivalent" ] && equivalent=1

for file in "$sources/rtl/tpg_replay.v" "$sources/rtl/tpg_ring.v" "$bench/build.log.cmd" \
            "$bench/compile.log.cmd" "$bench/run.test=nak_replay.log.cmd"; do
  [ -f "$file" ] || { echo "FAIL  rollover-mutants  no file $file"; exit 1; }
done

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# name#file#text#replacement, each text found exactly once

mutants=(
  "count_reset#tpg_replay.v#replay_num    <= 2'd0;#replay_num    <= 2'd1;"
  "flag_reset#tpg_replay.v#stat_rollover <= 1'b0;#stat_rollover <= 1'b1;"
  "no_progress#tpg_replay.v#progress        = (freed_entries != 9'd0);#progress        = 1'b0;"
  "progress_unregistered#tpg_replay.v#progress        = (freed_entries != 9'd0);#progress        = ack_frees;"
  "start_any_begin#tpg_replay.v#replay_started <= replay_counted;#replay_started <= begin_now;"
  "start_not_counted#tpg_replay.v#replay_num    <= replay_num_base + {1'b0, replay_started};#replay_num    <= replay_num_base;"
  "count_saturates#tpg_replay.v#replay_num    <= replay_num_base + {1'b0, replay_started};#replay_num    <= replay_num_base + {1'b0, replay_started & (replay_num_base != 2'd3)};"
  "compare_two#tpg_replay.v#(replay_num_base == 2'd3)#(replay_num_base == 2'd2)"
  "compare_before_progress#tpg_replay.v#(replay_num_base == 2'd3)#(replay_num == 2'd3)"
  "clear_ignored#tpg_replay.v#(stat_rollover & ~cmd_clear_counts)#stat_rollover"
  "clear_wins#tpg_replay.v#(replay_started & (replay_num_base == 2'd3)) | (stat_rollover & ~cmd_clear_counts)#((replay_started & (replay_num_base == 2'd3)) | stat_rollover) & ~cmd_clear_counts"
  "status_bit_8#tpg_ring.v#{8'd0, stat_rollover, stat_all_idle,#{7'd0, stat_rollover, 1'b0, stat_all_idle,"
)
if [ $equivalent -eq 1 ]; then
  mutants+=("equivalent#tpg_replay.v#progress        = (freed_entries != 9'd0);#progress        = |freed_entries;")
fi

# ----------------------------------------------------------------------------
# Build and run of one copy
# ----------------------------------------------------------------------------
# The sign-off's command line is taken as it stands, with the sources and
# the object folder moved to the copy.

root=$(pwd)
source_path=$(cd "$sources" && pwd)
build_command=$(sed 's/^cd [^ ]* && //' "$bench/build.log.cmd")
compile_flags=$(sed 's/.*make -s -C obj -f Vbench.mk //' "$bench/compile.log.cmd")
build_threads=$(( threads / jobs > 0 ? threads / jobs : 1 ))
run_arguments=$(sed 's/.*\/obj\/bench //' "$bench/run.test=nak_replay.log.cmd")
object_path=$(echo "$build_command" | sed 's/.*--Mdir \([^ ]*\) .*/\1/')

run_copy() {
  local name=$1 copy=$work/$1
  local command=${build_command//$object_path/$root/$copy/obj}
  command=${command//$source_path\/rtl/$root/$copy/src/rtl}
  # The copy's RTL must be the one built.
  if echo "$command" | grep -q "$source_path/rtl"; then echo build > "$copy/verdict"; return; fi
  ( eval "$command" && make -s -C "$copy/obj" -f Vbench.mk $compile_flags -j "${2:-$build_threads}" ) > "$copy/build.log" 2>&1 \
    || { echo build > "$copy/verdict"; return; }
  # shellcheck disable=SC2086
  timeout "$limit" "$copy/obj/bench" $run_arguments > "$copy/run.log" 2>&1
  echo $? > "$copy/status"
  { grep -h '^BENCH ' "$copy/run.log" | tail -1; grep -ho 'MISS .*' "$copy/run.log" | sort; } > "$copy/outcome"
  echo done > "$copy/verdict"
}

make_copy() {
  local name=$1 file=$2 text=$3 replacement=$4 copy=$work/$1
  rm -rf "$copy" && mkdir -p "$copy"
  mkdir -p "$copy/src" && cp -r "$sources/rtl" "$copy/src/rtl"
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

mkdir -p "$work"
make_copy base "" "" ""
run_copy base "$threads"
[ "$(cat $work/base/verdict)" = done ] || { echo "FAIL  rollover-mutants  unchanged design does not build"; exit 1; }
echo "base                      $(head -1 $work/base/outcome), $(grep -c '^MISS' $work/base/outcome) listed misses"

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
  if [ "$verdict" = edit ]; then
    echo "$(printf '%-25s' $name) FAIL  edit not applied: $(tail -1 $work/$name.edit)"; result=FAIL
  elif [ "$verdict" != done ]; then
    echo "$(printf '%-25s' $name) FAIL  build failed, see $work/$name/build.log"; result=FAIL
  elif [ "$(cat $work/$name/status)" = 124 ]; then
    echo "$(printf '%-25s' $name) caught  (time-out)"
  elif ! cmp -s "$work/$name/outcome" "$work/base/outcome"; then
    echo "$(printf '%-25s' $name) caught  ($(head -1 $work/$name/outcome | cut -c1-110))"
  else
    echo "$(printf '%-25s' $name) survived"; result=FAIL
  fi
done
echo "$result"
[ $result = PASS ]
