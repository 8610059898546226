#!/bin/sh
# hold of a path between two copies of one block, flat and through the block's view
set -e
export STUDY_DIR=$(cd "$(dirname "$0")" && pwd)
export STUDY_OUT=${STUDY_OUT:-build/study/view_hold}
export STUDY_HOLD_DERATE=${STUDY_HOLD_DERATE:-1.1}
export STUDY_HOLD_SHARE=${STUDY_HOLD_SHARE:-0.1}
mkdir -p "$STUDY_OUT"
STUDY_OUT=$(cd "$STUDY_OUT" && pwd)
run() {
  openroad -no_init -no_splash -exit -threads 1 "$STUDY_DIR/$1" > "$STUDY_OUT/$2.log" 2>&1
  grep '^study' "$STUDY_OUT/$2.log" || { echo "view_hold: no slack in $STUDY_OUT/$2.log" >&2; exit 1; }
}
openroad -no_init -no_splash -exit -threads 1 "$STUDY_DIR/view.tcl" > "$STUDY_OUT/view.log" 2>&1
test -s "$STUDY_OUT/block_ff.lib" || { echo "view_hold: no view in $STUDY_OUT" >&2; exit 1; }
for case in flat view view_derated view_uncertainty; do
  STUDY_CASE=$case run top.tcl $case
done
