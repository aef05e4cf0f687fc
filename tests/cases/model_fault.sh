#!/bin/sh
# ------------------------------------------------------------------------------
# model_fault.sh : slow-corner timing model standing in for the fast one
# ------------------------------------------------------------------------------
#
# The fast-corner model sessions read the slow figures, so check-views must
# fail at the fast corner.

set -e
views=$1
target=$2
mkdir -p "$target"
cp "$views/lecco_prx_slow.lib" "$target/lecco_prx_slow.lib"
cp "$views/lecco_prx_slow.lib" "$target/lecco_prx_fast.lib"
echo "model_fault: $views/lecco_prx_slow.lib copied as both corners' models in $target"
