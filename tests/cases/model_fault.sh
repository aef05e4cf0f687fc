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
top=${3:-lecco_prx}
mkdir -p "$target"
cp "$views/${top}_slow.lib" "$target/${top}_slow.lib"
cp "$views/${top}_slow.lib" "$target/${top}_fast.lib"
echo "model_fault: $views/${top}_slow.lib copied as both corners' models in $target"
