#!/bin/sh
# Block figures without their hold section

figures=$1/block_SS.txt

# Drop every hold row from a copy of the figures
grep -v '^hold ' "$figures" > "$figures.new"
grep -q '^hold ' "$figures" || { echo "no hold rows in $figures"; exit 1; }

# Replace the link with the damaged copy
rm "$figures"
mv "$figures.new" "$figures"
echo "case: removed the hold rows from $figures"
