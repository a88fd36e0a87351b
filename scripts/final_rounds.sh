#!/bin/bash
# ------------------------------------------------------------------------------
# final_rounds.sh : the final stage, resumable round by round
# ------------------------------------------------------------------------------
# Each round leaves FLOW_DIR/rounds/NAME.done and a copy of final.odb, and a
# rerun starts after the last finished round, so a stopped machine loses one
# round at most. The rounds and their order are FINAL_ROUNDS (flow/settings.mk).
# Usage: scripts/final_rounds.sh FLOW_DIR THREADS
set -e
F=$1; T=${2:-12}
cd "$(dirname "$0")/.."
OR="openroad -no_init -no_splash -exit -threads $T"
ROUNDS=${FINAL_ROUNDS:-$(make -s -f flow/run_env.mk CMD='echo $(FINAL_ROUNDS)' run)}
mkdir -p $F/rounds

step() {
    local name=$1 cmd=$2
    if [ -f $F/rounds/$name.done ]; then echo "skip $name"; return; fi
    if [ -f $F/rounds/last_good.odb ]; then cp $F/rounds/last_good.odb $F/final.odb; fi
    echo "$name start $(date -u +%s)" >> $F/stage_times.txt
    make -s -f flow/run_env.mk FLOW_DIR=$F THREADS=$T CMD="$cmd" run || { echo "$name FAILED"; exit 1; }
    echo "$name end $(date -u +%s)" >> $F/stage_times.txt
    cp $F/final.odb $F/rounds/last_good.odb
    touch $F/rounds/$name.done
}

M='$(ECO_CLOSE_DRV_MARGIN)'
ECO="RC_MODE=corners"
for round in $ROUNDS; do
    case $round in
        finish)   step finish "$ECO $OR flow/finish.tcl > $F/finish.log 2>&1" ;;
        eco_[0-9]*) step $round "$ECO ECO_ROUND=${round#eco_} $OR flow/eco.tcl > $F/$round.log 2>&1" ;;
        antenna*) step $round "$ECO $OR flow/antenna.tcl > $F/$round.log 2>&1" ;;
        eco_close|eco_last)
                  step $round "$ECO ECO_ROUND=${round#eco_} ECO_DRV_MARGIN=$M $OR flow/eco.tcl > $F/$round.log 2>&1" ;;
        eco_repeat)
                  step $round "$ECO ECO_ROUND=repeat ECO_REPEAT=1 ECO_DRV_MARGIN=$M $OR flow/eco.tcl > $F/$round.log 2>&1" ;;
        eco_clock) step $round "$ECO ECO_ROUND=clock ECO_CLOCK=1 $OR flow/eco.tcl > $F/$round.log 2>&1" ;;
        eco_shortcut|eco_skew)
                  step $round "$ECO ECO_ROUND=${round#eco_} $OR flow/eco.tcl > $F/$round.log 2>&1" ;;
        eco_size) step $round "$ECO ECO_ROUND=size ECO_REPAIR_SEQUENCE= ECO_DRV_MARGIN=$M $OR flow/eco.tcl > $F/$round.log 2>&1" ;;
        *) echo "final_rounds: unknown round $round"; exit 1 ;;
    esac
done
echo "final rounds done $(date -u +%s)" >> $F/stage_times.txt

# make's stamp of the final stage, when run by hand
if [ -z "$FINAL_FROM_MAKE" ]; then
    make -s -f flow/flow.mk FLOW_DIR=$F THREADS=$T -o $F/route.odb $F/.final.sha
    touch $F/final.odb $F/final.def $F/final.v $F/final_pg.v $F/final.spef
fi
