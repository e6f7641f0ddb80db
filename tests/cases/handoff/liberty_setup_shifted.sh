#!/bin/sh
# Slow timing view with in_desc[0] setup 60 ps too short

lib=$1/lamoni_encap_SS.lib

# Lower both setup constraints of the pin in a copy of the view
awk -v shift=60 '
/^    pin\(/ { inside = ($0 ~ /"in_desc\[0\]"/); setup = 0 }
inside && /timing_type : setup_rising/ { setup = 1 }
inside && setup && /values\("/ {
    split($0, parts, "\"")
    printf "          values(\"%.5f\");\n", parts[2] - shift
    changed++
    next
}
{ print }
END { if (changed != 2) exit 1 }
' "$lib" > "$lib.new" || { echo "no setup arcs of in_desc[0] in $lib"; exit 1; }

# Replace the link with the damaged copy
rm "$lib"
mv "$lib.new" "$lib"
echo "case: lowered the setup of in_desc[0] by 60 ps in $lib"
