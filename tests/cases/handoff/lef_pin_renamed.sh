#!/bin/sh
# Abstract with out_valid renamed

lef=$1/lamoni_encap.lef

# Rename the pin in a copy of the abstract
sed -e 's/^  PIN out_valid$/  PIN out_valid_n/' -e 's/^  END out_valid$/  END out_valid_n/' "$lef" > "$lef.new"
grep -q '^  PIN out_valid_n$' "$lef.new" || { echo "no pin out_valid in $lef"; exit 1; }

# Replace the link with the damaged copy
rm "$lef"
mv "$lef.new" "$lef"
echo "case: renamed out_valid to out_valid_n in $lef"
