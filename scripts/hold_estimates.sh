#!/bin/sh
# One timing session: NAME:SETTING=VALUE,... then the output folder, the
# database, sign-off's FF parasitics and the layout tool. A plus in a value
# stands for a space.
set -eu
name=${1%%:*}
settings=$2/sessions/$name.env
echo "$1" | cut -d: -f2 | tr , '\n' | sed 's/+/ /g; s/=\(.*\)/="\1"/; s/^/export /' > "$settings"

export HOLD_OUT=$2/sessions/$name.tsv HOLD_DEF=$3 HOLD_SPEF=$2/openroad_rc.spef
export TIMING_CORNER=fast TIMING_DEF=$3 TIMING_SPEF=$4 TIMING_VIEWS=$2/views
export LAYOUT_SDC=constraints/flow.sdc LAYOUT_HOOKS=
. "$settings"
tool=$5
case $name in
  signoff-*) tool=openroad ;;
esac

status=0
timeout 3600 "$tool" -no_splash -exit -threads 1 scripts/hold_estimates.tcl > "$2/sessions/$name.log" 2>&1 || status=$?
echo "$name exit $status"
exit $status
