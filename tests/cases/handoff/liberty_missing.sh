#!/bin/sh
# Typical timing view left out

lib=$1/lamoni_encap_TT.lib
[ -e "$lib" ] || { echo "no $lib to remove"; exit 1; }
rm "$lib"
echo "case: removed $lib"
